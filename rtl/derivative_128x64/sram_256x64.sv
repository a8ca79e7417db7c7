module sram_256x64 (
  input  logic        clk,
  input  logic        ungated_clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [1:0]  macro_enable;
  logic [1:0]  macro_clk;
  logic [63:0] macro_data [2];
  logic        read_half;

  // address bit 7 picks the macro, so each access touches one of the two
  assign macro_enable[0] = enable && !address[7];
  assign macro_enable[1] = enable && address[7];

  // each macro is clocked only in the cycles that access it, from the store's ungated clock; the
  // layout's scan swap puts scan_en on the test pins, as on the gates that synthesis infers
  for (genvar h = 0; h < 2; h++) begin : half
    clock_gate gate (
      .clk       (ungated_clk),
      .enable    (macro_enable[h]),
      .scan_en   (1'b0),
      .gated_clk (macro_clk[h])
    );

    fakeram7_128x64 macro (
      .clk     (macro_clk[h]),
      .ce_in   (macro_enable[h]),
      .we_in   (write && macro_enable[h]),
      .addr_in (address[6:0]),
      .wd_in   (write_data),
      .rd_out  (macro_data[h])
    );
  end

  // the address input follows the write queue while the bank idles, so the half of the last read is
  // held in a register of its own until the next read
  always_ff @(posedge clk) begin
    if (enable && !write) begin
      read_half <= address[7];
    end
  end

  assign read_data = read_half ? macro_data[1] : macro_data[0];

endmodule
