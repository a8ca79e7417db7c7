# upper macro clock gate enabled in every cycle
s/\.enable    (macro_enable\[h\]),/.enable    (macro_enable[h] || h == 1),/
