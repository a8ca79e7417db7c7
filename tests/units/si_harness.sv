`timescale 1ps/1ps
module si_harness;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #459 clk = ~clk;

  logic        chv_valid = 1'b0;
  logic        chv_ready;
  logic        chv_first = 1'b0;
  logic [31:0] chv_data = '0;
  logic        body_start = 1'b0;
  logic        unload_done = 1'b0;
  logic        si_car_valid = 1'b0;
  logic [5:0]  si_car_index = '0;
  logic [31:0] si_car_data = '0;
  logic        si_car_ready;
  logic        si_valid;
  logic        si_ready = 1'b0;
  logic [5:0]  si_chan;
  logic [5:0]  si_word;
  logic [15:0] si_margin;
  logic        si_overflow;
  logic        idle;
  logic        busy;
  logic        result_made;
  logic        result_missing;
  logic        result_overflow;
  logic        error;

  si_decoder dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .chv_valid       (chv_valid),
    .chv_ready       (chv_ready),
    .chv_first       (chv_first),
    .chv_chan        (6'd3),
    .chv_seq         (4'd2),
    .chv_data        (chv_data),
    .load_done       (1'b0),
    .load_seq        (4'd0),
    .body_start      (body_start),
    .body_chan       (6'd3),
    .body_seq        (4'd2),
    .body_overflow   (1'b0),
    .unload_done     (unload_done),
    .si_car_valid    (si_car_valid),
    .si_car_index    (si_car_index),
    .si_car_data     (si_car_data),
    .si_car_ready    (si_car_ready),
    .si_valid        (si_valid),
    .si_ready        (si_ready),
    .si_chan         (si_chan),
    .si_word         (si_word),
    .si_margin       (si_margin),
    .si_overflow     (si_overflow),
    .idle            (idle),
    .busy            (busy),
    .result_made     (result_made),
    .result_missing  (result_missing),
    .result_overflow (result_overflow),
    .error           (error)
  );

  logic [31:0] vectors [40 * 73];
  string path;
  int failures = 0;
  int latest = 0;

  initial begin
    void'($value$plusargs("vectors=%s", path));
    $readmemh(path, vectors);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int test = 0; test < 40; test++) begin
      int base;
      int cycles;
      base = test * 73;
      // burst
      for (int i = 0; i < 36; i++) begin
        @(negedge clk);
        chv_valid = 1'b1;
        chv_first = i == 0;
        chv_data = vectors[base + i];
        @(posedge clk);
        while (!chv_ready) @(posedge clk);
      end
      @(negedge clk);
      chv_valid = 1'b0;
      while (!idle) @(negedge clk);
      body_start = 1'b1;
      @(negedge clk);
      body_start = 1'b0;
      // carriers as fast as the unit takes them
      for (int i = 0; i < 36; i++) begin
        while (!si_car_ready) @(negedge clk);
        si_car_valid = 1'b1;
        si_car_index = 6'(i);
        si_car_data = vectors[base + 36 + i];
        @(negedge clk);
        si_car_valid = 1'b0;
        @(negedge clk);
      end
      unload_done = 1'b1;
      @(negedge clk);
      unload_done = 1'b0;
      cycles = 0;
      while (!si_valid && cycles < 200) begin
        @(negedge clk);
        cycles++;
      end
      latest = cycles > latest ? cycles : latest;
      if ({si_word, si_margin} !== vectors[base + 72][21:0] || result_missing)
        begin
          failures++;
          $display("FAIL case %0d: word %02x margin %0d, expected %06x", test, si_word, si_margin, vectors[base + 72]);
        end
      si_ready = 1'b1;
      @(negedge clk);
      si_ready = 1'b0;
    end
    $display("result at most %0d cycles after the unload end", latest);
    if (failures == 0) $display("PASS si_decode");
    else $error("%0d failures", failures);
    $finish;
  end

endmodule
