# base macro clocked on every edge of the store's register clock, as in release 1.4, the gate left unused
s/\.clk     (macro_clk),/.clk     (clk),/
