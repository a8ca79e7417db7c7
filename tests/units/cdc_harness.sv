`timescale 1ps/1ps
module cdc_harness;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core = 1'b1;
  logic rst_apb = 1'b1;

  always #459 clk_core = ~clk_core;
  always #4987 clk_apb = ~clk_apb;

  // core to apb: a running count in four copies, so a torn capture shows
  logic [7:0]  count = '0;
  logic [31:0] shadow;
  logic        shadow_valid;
  logic        shadow_load;

  always @(posedge clk_core) count <= count + 8'd1;

  cdc_core_to_apb #(
    .WIDTH        (32),
    .QUIET_CYCLES (64)
  ) status_crossing (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .source_data ({4{count}}),
    .clk_apb     (clk_apb),
    .rst_apb     (rst_apb),
    .scan_en      (1'b0),
    .target_data  (shadow),
    .target_valid (shadow_valid),
    .target_load  (shadow_load)
  );

  // apb to core: a value in two copies
  logic [3:0] setting = 4'd0;
  logic       send = 1'b0;
  logic       taken;
  logic [7:0] applied;
  logic       applied_load;

  cdc_apb_to_core #(
    .WIDTH        (8),
    .TARGET_RESET (8'h00)
  ) control_crossing (
    .clk_apb        (clk_apb),
    .rst_apb        (rst_apb),
    .send           (send),
    .source_data    ({2{setting}}),
    .taken          (taken),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .source_reset_n (!rst_apb),
    .target_data    (applied),
    .target_load    (applied_load)
  );

  int failures = 0;
  int loads = 0;
  int applies = 0;
  int seed = 1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  always @(posedge clk_apb) begin
    if (shadow_load && !shadow_valid) fail("snapshot loaded but not marked valid");
    if (shadow_load) begin
      loads++;
      if (shadow !== {4{shadow[7:0]}}) fail($sformatf("torn snapshot %08x", shadow));
    end
  end

  always @(posedge clk_core) begin
    if (applied_load) begin
      applies++;
      if (applied[7:4] !== applied[3:0]) fail($sformatf("torn control word %02x", applied));
    end
  end

  // after a core reset the request stays low and the held word unchanged for 64 cycles
  logic [31:0] held_at_reset;
  always @(posedge clk_core) begin
    if (rst_core) begin
      held_at_reset = status_crossing.held;
    end
  end

  task automatic check_quiet();
    for (int i = 0; i < 64; i++) begin
      @(posedge clk_core);
      #1;
      if (status_crossing.request !== 1'b0) fail($sformatf("request up %0d cycles after the core reset", i));
      if (status_crossing.held !== held_at_reset) fail("held word changed in the quiet time");
    end
  endtask

  task automatic expect_snapshot(input int limit, input string what);
    int previous;
    int cycles;
    previous = loads;
    cycles = 0;
    while (loads == previous && cycles < limit) begin
      @(posedge clk_apb);
      cycles++;
    end
    if (loads == previous) fail({"no fresh snapshot ", what});
  endtask

  task automatic expect_applied(input logic [3:0] value, input int limit, input string what);
    int cycles;
    cycles = 0;
    while (applied !== {2{value}} && cycles < limit) begin
      @(posedge clk_apb);
      cycles++;
    end
    if (applied !== {2{value}}) fail($sformatf("%s: core holds %02x, expected %02x", what, applied, {2{value}}));
  endtask

  task automatic write_setting(input logic [3:0] value);
    @(negedge clk_apb);
    setting = value;
    send = 1'b1;
    @(negedge clk_apb);
    send = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (cycles) @(negedge clk_core);
    rst_core = 1'b0;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge clk_apb);
    rst_apb = 1'b1;
    setting = 4'd0;
    repeat (cycles) @(negedge clk_apb);
    rst_apb = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk_apb);
    rst_core = 1'b0;
    rst_apb = 1'b0;
    check_quiet();
    expect_snapshot(40, "after the first reset");
    expect_applied(4'd0, 20, "reset value");

    for (int round = 0; round < 300; round++) begin
      int choice;
      int pause;
      logic [3:0] value;
      choice = $urandom % 4;
      pause = $urandom % 3000;
      value = 4'($urandom);
      repeat (pause) @(negedge clk_core);
      case (choice)
        0: begin
          core_reset(2 + $urandom % 5);
          check_quiet();
          expect_snapshot(40, "after a core reset");
          // the top re-sends the control word when the core asks for it
          write_setting(setting);
          expect_applied(setting, 40, "re-send after a core reset");
        end
        1: begin
          apb_reset(2 + $urandom % 3);
          expect_applied(4'd0, 20, "after an apb reset");
          expect_snapshot(40, "after an apb reset");
        end
        default: begin
          write_setting(value);
          if ($urandom % 2) write_setting(4'(value + 1));
          expect_applied(setting, 20, "after a write");
          expect_snapshot(20, "in normal running");
        end
      endcase
    end

    $display("%0d snapshots, %0d control words", loads, applies);
    if (failures == 0) $display("PASS crossings");
    else $error("%0d failures", failures);
    $finish;
  end

endmodule
