# base macro clock gate enabled on writes only, so reads lose their edge
s/\.enable    (enable),/.enable    (enable \&\& write),/
