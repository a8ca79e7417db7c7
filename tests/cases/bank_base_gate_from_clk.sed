# base macro clock gate clocked from the store's gated register clock instead of its ungated clock
s/\.clk       (ungated_clk),/.clk       (clk),/
