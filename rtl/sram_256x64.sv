module sram_256x64 (
  input  logic        clk,
  input  logic        ungated_clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // the register clock serves the derivative's wrapper, which holds a select register; here the macro
  // is clocked only in the cycles that access it, from the store's ungated clock, and the layout's scan
  // swap puts scan_en on the test pin, as on the gates that synthesis infers
  clock_gate gate (
    .clk       (ungated_clk),
    .enable    (enable),
    .scan_en   (1'b0),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
