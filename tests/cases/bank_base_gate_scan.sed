# base macro clock gate's test pin tied high, so the gate passes every edge
s/\.scan_en   (1'b0),/.scan_en   (1'b1),/
