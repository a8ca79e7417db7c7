# base macro clock gate enabled in every cycle
s/\.enable    (enable),/.enable    (1'b1),/
