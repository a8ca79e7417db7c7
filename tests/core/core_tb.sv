module core_tb #(
  parameter int LANES = 4
);

  localparam int UNLOAD_LATENCY = 3;
  localparam int WORDS = 1890;
  localparam int BODY = 3780;

  logic clk = 1'b0;
  logic rst;
  logic load_valid;
  logic [1:0] load_pos_p1;
  logic [4:0] load_pos_p2;
  logic [5:0] load_pos_p3;
  logic [63:0] load_data;
  logic body_loaded;
  logic passes_done;
  logic body_overflow;
  logic [1:0] unload_req;
  logic [1:0] unload_pos0_p1;
  logic [4:0] unload_pos0_p2;
  logic [5:0] unload_pos0_p3;
  logic [1:0] unload_pos1_p1;
  logic [4:0] unload_pos1_p2;
  logic [5:0] unload_pos1_p3;
  logic [31:0] unload_data0;
  logic [31:0] unload_data1;
  logic [1:0] unload_rvalid;

  always #459 clk = ~clk;

  body_core #(
    .LANES          (LANES),
    .UNLOAD_LATENCY (UNLOAD_LATENCY)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .load_valid     (load_valid),
    .load_pos_p1    (load_pos_p1),
    .load_pos_p2    (load_pos_p2),
    .load_pos_p3    (load_pos_p3),
    .load_data      (load_data),
    .body_loaded    (body_loaded),
    .body_chan      (6'd0),
    .body_seq       (4'd0),
    .passes_done    (passes_done),
    .body_overflow  (body_overflow),
    .unload_req     (unload_req),
    .unload_pos0_p1 (unload_pos0_p1),
    .unload_pos0_p2 (unload_pos0_p2),
    .unload_pos0_p3 (unload_pos0_p3),
    .unload_pos1_p1 (unload_pos1_p1),
    .unload_pos1_p2 (unload_pos1_p2),
    .unload_pos1_p3 (unload_pos1_p3),
    .unload_data0   (unload_data0),
    .unload_data1   (unload_data1),
    .unload_rvalid  (unload_rvalid)
  );

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [47:0] samples [WORDS];
  logic [31:0] expected [BODY + 1];
  int errors = 0;
  int received = 0;

  // carriers come back in request order
  always @(posedge clk) begin
    if (unload_rvalid[0]) begin
      if (unload_data0 !== expected[received]) begin
        errors++;
        if (errors < 10) $display("FAIL carrier %0d: %08h, expected %08h", received, unload_data0, expected[received]);
      end
      if (unload_data1 !== expected[received + 1]) begin
        errors++;
        if (errors < 10) $display("FAIL carrier %0d: %08h, expected %08h", received + 1, unload_data1, expected[received + 1]);
      end
      received = received + 2;
    end
  end

  function automatic logic [15:0] widen(logic [11:0] value);
    return {value, 4'b0000};
  endfunction

  task automatic run_case(string path, string expect_path);
    longint first_cycle;
    longint done_cycle;
    longint last_cycle;
    $readmemh({path, ".smp"}, samples);
    $readmemh({expect_path, ".expect"}, expected);
    received = 0;

    @(negedge clk);
    first_cycle = cycle;
    for (int b = 0; b < WORDS; b++) begin
      int n;
      n = 2 * b;
      load_valid = 1'b1;
      load_pos_p1 = 2'(n % 4);
      load_pos_p2 = 5'(n % 27);
      load_pos_p3 = 6'(n % 35);
      load_data = {widen(samples[b][47:36]), widen(samples[b][35:24]), widen(samples[b][23:12]), widen(samples[b][11:0])};
      @(negedge clk);
    end
    load_valid = 1'b0;
    body_loaded = 1'b1;
    @(negedge clk);
    body_loaded = 1'b0;

    while (!passes_done) begin
      @(negedge clk);
    end
    done_cycle = cycle;
    if (body_overflow !== expected[BODY][0]) begin
      errors++;
      $display("FAIL overflow %b, expected %b", body_overflow, expected[BODY][0]);
    end
    @(negedge clk);

    for (int i = 0; i < WORDS; i++) begin
      int k;
      k = 2 * i;
      unload_req = 2'b11;
      unload_pos0_p1 = 2'(k % 4);
      unload_pos0_p2 = 5'((11 * k) % 27);
      unload_pos0_p3 = 6'((12 * k) % 35);
      unload_pos1_p1 = 2'((k + 1) % 4);
      unload_pos1_p2 = 5'((11 * (k + 1)) % 27);
      unload_pos1_p3 = 6'((12 * (k + 1)) % 35);
      @(negedge clk);
    end
    unload_req = 2'b00;
    while (received < BODY) begin
      @(negedge clk);
    end
    last_cycle = cycle;
    $display("case %s: body_loaded to passes_done %0d cycles, first load word to last carrier %0d cycles",
             path, done_cycle - first_cycle - WORDS, last_cycle - first_cycle);
  endtask

  initial begin
    int list;
    string line;
    string path;
    string expect_path;
    int count;
    rst = 1'b1;
    load_valid = 1'b0;
    body_loaded = 1'b0;
    unload_req = 2'b00;
    load_pos_p1 = '0;
    load_pos_p2 = '0;
    load_pos_p3 = '0;
    load_data = '0;
    unload_pos0_p1 = '0;
    unload_pos0_p2 = '0;
    unload_pos0_p3 = '0;
    unload_pos1_p1 = '0;
    unload_pos1_p2 = '0;
    unload_pos1_p3 = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL no +cases list");
      $finish;
    end
    list = $fopen(path, "r");
    count = 0;
    while ($fgets(line, list)) begin
      if ($sscanf(line, "%s %s", path, expect_path) != 2) continue;
      run_case(path, expect_path);
      count++;
    end
    $fclose(list);
    if (errors == 0 && count > 0) begin
      $display("PASS %0d bodies", count);
    end else begin
      $display("FAIL %0d errors in %0d bodies", errors, count);
    end
    $finish;
  end

  initial begin
    #(2.0e9);
    $display("FAIL time-out");
    $finish;
  end

endmodule
