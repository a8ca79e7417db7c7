`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MACROS = `SCAN_MACROS;

  // shift at 200 MHz on every clock pin
  localparam realtime HALF_PERIOD = 2.5ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0] pattern [CHAINS];
  int cycles;
  wire  [MACROS-1:0] macro_clock;

  `include "scan_shift_dut.svh"
  `include "scan_shift_macros.svh"

  always #(HALF_PERIOD) clock = ~clock;

  // a cycle runs from one falling edge of the clock to the next, and a running macro clock rises once in
  // each, from 0 to 1; an edge from or to x or z does not count
  for (genvar m = 0; m < MACROS; m++) begin : macro
    int rises = 0;
    int cycle_rises = 0;
    int running = 0;
    logic last = 1'bx;

    always @(macro_clock[m]) begin
      if (last === 1'b0 && macro_clock[m] === 1'b1) begin
        rises++;
        cycle_rises++;
      end
      last = macro_clock[m];
    end

    always @(negedge clock) begin
      running += int'(cycle_rises == 1);
      cycle_rises = 0;
    end

    // the run stops on the last cycle's falling edge, which may come before the block above has seen it
    final begin
      running += int'(cycle_rises == 1);
      $display("MACRO %0d %0d %0d", m, running, rises);
    end
  end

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
