`timescale 1ps/1ps
module gate_watch #(
  parameter string NAME = "",
  parameter bit RESET_ENABLE = 1'b1
) (
  input logic gated_clk,
  input logic in_reset,
  input logic working,
  input logic idle,
  input logic [31:0] cycle
);

  int reset_edges = 0;
  int work_edges = 0;
  int idle_edges = 0;
  int last_cycle = 0;

  always @(posedge gated_clk) begin
    last_cycle = int'(cycle);
    if (in_reset === 1'b1) reset_edges++;
    if (working) work_edges++;
    if (idle) begin
      if (idle_edges == 0) $display("FAIL %0t: %s clock has a rising edge while the unit is idle", $time, NAME);
      idle_edges++;
    end
  end

  function automatic int report(input int work_end);
    int failures = 0;
    $display("FIGURE gate_%s reset %0d work %0d idle %0d last %0d", NAME, reset_edges, work_edges, idle_edges,
             last_cycle - work_end);
    if (RESET_ENABLE && reset_edges == 0) begin
      $display("FAIL %s clock never ran during reset", NAME);
      failures++;
    end
    if (work_edges == 0) begin
      $display("FAIL %s clock never ran while the unit worked", NAME);
      failures++;
    end
    if (idle_edges != 0) failures++;
    return failures;
  endfunction

endmodule

// a lane part's clock runs in its own passes and at a pass start only
module pass_gate_watch #(
  parameter string NAME = "",
  parameter logic [3:0] PASSES = 4'b0000
) (
  input logic gated_clk,
  input logic in_reset,
  input logic [1:0] pass,
  input logic pass_start,
  input logic [31:0] cycle
);

  int own_edges = 0;
  int other_edges = 0;
  int start_edges = 0;

  always @(posedge gated_clk) begin
    if (in_reset !== 1'b1) begin
      if (pass_start) start_edges++;
      else if (PASSES[pass]) own_edges++;
      else begin
        if (other_edges == 0) $display("FAIL %0t: %s clock has a rising edge in pass %0d", $time, NAME, pass);
        other_edges++;
      end
    end
  end

  function automatic int report();
    int failures = 0;
    $display("FIGURE pass_gate_%s own %0d start %0d other %0d", NAME, own_edges, start_edges, other_edges);
    if (own_edges == 0) begin
      $display("FAIL %s clock never ran in its own passes", NAME);
      failures++;
    end
    if (start_edges == 0) begin
      $display("FAIL %s clock never ran at a pass start", NAME);
      failures++;
    end
    if (other_edges != 0) failures++;
    return failures;
  endfunction

endmodule

module gate_harness;

  localparam int LANES = 2;

  // the SI result is loaded after the unload has ended, so its transfer is the body's last, and only the
  // counts take an edge after it; the body store stops four cycles after its last unload request (three hub
  // stages and the bank enable), which comes before the last carrier beat
  localparam int SETTLE_CYCLES = 16;
  localparam int IDLE_CYCLES = 3000;
  // the APB side re-sends CTRL and CHAN_COUNT after its reset and again for the core's request,
  // within 40 APB cycles
  localparam int RESET_SETTLE_APB_CYCLES = 50;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  always #459 clk_core = ~clk_core;
  always #5000 clk_apb = ~clk_apb;

  logic         thru_in_valid = 1'b0;
  logic [287:0] thru_in_data = '0;
  logic         thru_out_valid;
  logic [287:0] thru_out_data;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic         smp_first = 1'b0;
  logic [5:0]   smp_chan = '0;
  logic [3:0]   smp_seq = '0;
  logic [47:0]  smp_data = '0;
  logic         chv_valid = 1'b0;
  logic         chv_ready;
  logic         chv_first = 1'b0;
  logic [5:0]   chv_chan = '0;
  logic [3:0]   chv_seq = '0;
  logic [31:0]  chv_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         car_valid;
  logic         car_ready = 1'b1;
  logic [5:0]   car_chan;
  logic [11:0]  car_index;
  logic [63:0]  car_data;
  logic         si_valid;
  logic         si_ready = 1'b1;
  logic [5:0]   si_chan;
  logic [5:0]   si_word;
  logic [15:0]  si_margin;
  logic         si_overflow;
  logic [15:0]  scan_out;

  body_demod #(.LANES(LANES)) dut (
    .clk_core       (clk_core),
    .clk_apb        (clk_apb),
    .rst_core_n     (rst_core_n),
    .rst_apb_n      (rst_apb_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_first      (smp_first),
    .smp_chan       (smp_chan),
    .smp_seq        (smp_seq),
    .smp_data       (smp_data),
    .chv_valid      (chv_valid),
    .chv_ready      (chv_ready),
    .chv_first      (chv_first),
    .chv_chan       (chv_chan),
    .chv_seq        (chv_seq),
    .chv_data       (chv_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .car_valid      (car_valid),
    .car_ready      (car_ready),
    .car_chan       (car_chan),
    .car_index      (car_index),
    .car_data       (car_data),
    .si_valid       (si_valid),
    .si_ready       (si_ready),
    .si_chan        (si_chan),
    .si_word        (si_word),
    .si_margin      (si_margin),
    .si_overflow    (si_overflow)
  );

  // phases
  logic working = 1'b0;
  logic idle = 1'b0;
  int cycle = 0;
  int work_end = 0;
  int failures = 0;

  always @(posedge clk_core) cycle++;

  // gated clocks, each taken at the output of its unit's clock gate
  gate_watch #(.NAME("loader")) loader_watch (
    .gated_clk (dut.loader.gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("sequencer")) sequencer_watch (
    .gated_clk (dut.core.sequencer.gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("memory")) memory_watch (
    .gated_clk (dut.core.memory.gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("operands")) operands_watch (
    .gated_clk (dut.core.operands.gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("lanes")) lanes_watch (
    .gated_clk (dut.core.lanes.gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("unloader")) unloader_watch (
    .gated_clk (dut.unloader.gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("si_control")) si_control_watch (
    .gated_clk (dut.si.control_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("counts")) counts_watch (
    .gated_clk (dut.counts_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("registers")) registers_watch (
    .gated_clk (dut.registers.gate.gated_clk), .in_reset (dut.rst_apb),
    .working (working), .idle (idle), .cycle (cycle));

  // lane parts at L = 2, each also watched by pass
  gate_watch #(.NAME("row_four")) row_four_watch (
    .gated_clk (dut.core.lanes.g_row_engine.stage_a.four_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("row_nine")) row_nine_watch (
    .gated_clk (dut.core.lanes.g_row_engine.stage_a.nine_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("row_seven")) row_seven_watch (
    .gated_clk (dut.core.lanes.g_row_engine.stage_a.seven_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("column_three")) column_three_watch (
    .gated_clk (dut.core.lanes.g_column_engine.stage_b.three_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("column_five")) column_five_watch (
    .gated_clk (dut.core.lanes.g_column_engine.stage_b.five_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("column_product")) column_product_watch (
    .gated_clk (dut.core.lanes.g_column_engine.stage_b.product_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));

  pass_gate_watch #(.NAME("row_four"), .PASSES(4'b0010)) row_four_pass (
    .gated_clk (dut.core.lanes.g_row_engine.stage_a.four_gate.gated_clk), .in_reset (dut.rst_core),
    .pass (dut.core.lanes.pass), .pass_start (dut.core.lanes.pass_start), .cycle (cycle));
  pass_gate_watch #(.NAME("row_nine"), .PASSES(4'b0100)) row_nine_pass (
    .gated_clk (dut.core.lanes.g_row_engine.stage_a.nine_gate.gated_clk), .in_reset (dut.rst_core),
    .pass (dut.core.lanes.pass), .pass_start (dut.core.lanes.pass_start), .cycle (cycle));
  pass_gate_watch #(.NAME("row_seven"), .PASSES(4'b1000)) row_seven_pass (
    .gated_clk (dut.core.lanes.g_row_engine.stage_a.seven_gate.gated_clk), .in_reset (dut.rst_core),
    .pass (dut.core.lanes.pass), .pass_start (dut.core.lanes.pass_start), .cycle (cycle));
  pass_gate_watch #(.NAME("column_three"), .PASSES(4'b0100)) column_three_pass (
    .gated_clk (dut.core.lanes.g_column_engine.stage_b.three_gate.gated_clk), .in_reset (dut.rst_core),
    .pass (dut.core.lanes.pass), .pass_start (dut.core.lanes.pass_start), .cycle (cycle));
  pass_gate_watch #(.NAME("column_five"), .PASSES(4'b1000)) column_five_pass (
    .gated_clk (dut.core.lanes.g_column_engine.stage_b.five_gate.gated_clk), .in_reset (dut.rst_core),
    .pass (dut.core.lanes.pass), .pass_start (dut.core.lanes.pass_start), .cycle (cycle));
  pass_gate_watch #(.NAME("column_product"), .PASSES(4'b1100)) column_product_pass (
    .gated_clk (dut.core.lanes.g_column_engine.stage_b.product_gate.gated_clk), .in_reset (dut.rst_core),
    .pass (dut.core.lanes.pass), .pass_start (dut.core.lanes.pass_start), .cycle (cycle));

  // data gates opened by their own valid, without the reset
  // the burst buffer's groups share one enable: the first and the last are watched
  gate_watch #(.NAME("si_burst_first"), .RESET_ENABLE(1'b0)) si_burst_first_watch (
    .gated_clk (dut.si.g_burst_group[0].burst_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("si_burst_last"), .RESET_ENABLE(1'b0)) si_burst_last_watch (
    .gated_clk (dut.si.g_burst_group[8].burst_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("si_ring"), .RESET_ENABLE(1'b0)) si_ring_watch (
    .gated_clk (dut.si.ring_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("thru_first"), .RESET_ENABLE(1'b0)) thru_first_watch (
    .gated_clk (dut.thru.first_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));
  gate_watch #(.NAME("thru_second"), .RESET_ENABLE(1'b0)) thru_second_watch (
    .gated_clk (dut.thru.second_gate.gated_clk), .in_reset (dut.rst_core),
    .working (working), .idle (idle), .cycle (cycle));

  // apb
  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge clk_apb);
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // streams
  logic [47:0] smp_beats [1890];
  logic [31:0] chv_values [36];
  string prefix;

  task automatic send_burst(input logic [5:0] chan, input logic [3:0] seq);
    for (int i = 0; i < 36; i++) begin
      @(negedge clk_core);
      chv_valid = 1'b1;
      chv_first = i == 0;
      chv_chan = chan;
      chv_seq = seq;
      chv_data = chv_values[i];
      @(posedge clk_core);
      while (!chv_ready) @(posedge clk_core);
    end
    @(negedge clk_core);
    chv_valid = 1'b0;
  endtask

  task automatic send_body(input logic [5:0] chan, input logic [3:0] seq);
    for (int i = 0; i < 1890; i++) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_first = i == 0;
      smp_chan = chan;
      smp_seq = seq;
      smp_data = smp_beats[i];
      @(posedge clk_core);
      while (!smp_ready) @(posedge clk_core);
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
  endtask

  task automatic send_thru(input int beats);
    for (int i = 0; i < beats; i++) begin
      @(negedge clk_core);
      thru_in_valid = 1'b1;
      thru_in_data = {9{32'(i)}};
    end
    @(negedge clk_core);
    thru_in_valid = 1'b0;
  endtask

  int carrier_beats = 0;
  int results = 0;
  int carrier_cycle = 0;
  int result_cycle = 0;

  always @(posedge clk_core) begin
    if (car_valid && car_ready) begin
      carrier_beats++;
      carrier_cycle = cycle;
    end
    if (si_valid && si_ready) begin
      results++;
      result_cycle = cycle;
    end
  end

  task automatic idle_window(input string what);
    idle = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk_core);
    idle = 1'b0;
    $display("idle window %s ends at %0t", what, $time);
  endtask

  initial begin
    int waited;
    void'($value$plusargs("case=%s", prefix));
    $readmemh({prefix, ".smp"}, smp_beats);
    $readmemh({prefix, ".chv"}, chv_values);

    // both resets with both clocks running, released together
    repeat (4) @(negedge clk_apb);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (RESET_SETTLE_APB_CYCLES) @(negedge clk_apb);
    idle_window("after reset");

    // one body with its burst, and a few through-bus beats
    working = 1'b1;
    apb_write(12'h000, 32'd1);
    repeat (30) @(negedge clk_apb);
    fork
      send_thru(8);
      send_burst(6'd5, 4'd3);
      send_body(6'd5, 4'd3);
    join
    waited = 0;
    while ((carrier_beats < 1872 || results < 1) && waited < 40000) begin
      @(negedge clk_core);
      waited++;
    end
    if (carrier_beats != 1872 || results != 1) begin
      $display("FAIL body gave %0d carrier beats and %0d SI results", carrier_beats, results);
      failures++;
    end
    working = 1'b0;
    work_end = cycle;

    // idle with enable set, once the last transfer has settled
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    idle_window("after the body");

    $display("FIGURE gate_last_carrier %0d", carrier_cycle - work_end);
    $display("FIGURE gate_last_si_result %0d", result_cycle - work_end);
    failures += loader_watch.report(work_end);
    failures += sequencer_watch.report(work_end);
    failures += memory_watch.report(work_end);
    failures += operands_watch.report(work_end);
    failures += lanes_watch.report(work_end);
    failures += unloader_watch.report(work_end);
    failures += si_control_watch.report(work_end);
    failures += counts_watch.report(work_end);
    failures += registers_watch.report(work_end);
    failures += si_burst_first_watch.report(work_end);
    failures += si_burst_last_watch.report(work_end);
    failures += si_ring_watch.report(work_end);
    failures += thru_first_watch.report(work_end);
    failures += thru_second_watch.report(work_end);
    failures += row_four_watch.report(work_end);
    failures += row_nine_watch.report(work_end);
    failures += row_seven_watch.report(work_end);
    failures += column_three_watch.report(work_end);
    failures += column_five_watch.report(work_end);
    failures += column_product_watch.report(work_end);
    failures += row_four_pass.report();
    failures += row_nine_pass.report();
    failures += row_seven_pass.report();
    failures += column_three_pass.report();
    failures += column_five_pass.report();
    failures += column_product_pass.report();
    if (failures == 0) $display("PASS gates");
    else $error("%0d failures in gates", failures);
    $finish;
  end

  initial begin
    #100ms;
    $error("time-out");
    $finish;
  end

endmodule
