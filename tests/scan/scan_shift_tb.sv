`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  // shift at 200 MHz on every clock pin
  localparam realtime HALF_PERIOD = 2.5ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0] pattern [CHAINS];
  int cycles;

  `include "scan_shift_dut.svh"

  always #(HALF_PERIOD) clock = ~clock;

  // each chain gets its own xorshift sequence, so a swapped or shorted chain shows
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end

    repeat (cycles) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] ^= pattern[chain] << 13;
        pattern[chain] ^= pattern[chain] >> 17;
        pattern[chain] ^= pattern[chain] << 5;
        scan_in[chain] = pattern[chain][0];
      end
      $display("SHIFT %b %b", scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
