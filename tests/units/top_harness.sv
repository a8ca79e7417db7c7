`timescale 1ps/1ps
module top_harness;

  localparam int LANES = 2;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic test_mode = 1'b0;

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
    .test_mode      (test_mode),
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

  // case files
  logic [47:0] smp_beats [1890];
  logic [31:0] chv_values [36];
  logic [63:0] car_beats [1872];
  logic [23:0] si_expect [1];
  string prefix;
  string test;
  int failures = 0;
  int stall = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // apb
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge clk_apb);
    @(posedge clk_apb);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error) fail($sformatf("write to %03x gave pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error) fail($sformatf("read of %03x gave pslverr", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== want) fail($sformatf("%s: %03x reads %08x, expected %08x", what, address, rdata, want));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input string what);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, 32'hffff_ffff, rdata, error);
    if (error !== 1'b1) fail($sformatf("%s: no pslverr at %03x", what, address));
    if (!write && rdata !== 32'd0) fail($sformatf("%s: %03x reads %08x", what, address, rdata));
  endtask

  task automatic settle();
    repeat (30) @(negedge clk_apb);
  endtask

  // streams
  task automatic send_burst(input logic [5:0] chan, input logic [3:0] seq, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      chv_valid = 1'b1;
      chv_first = i == 0;
      chv_chan = chan;
      chv_seq = seq;
      chv_data = chv_values[i % 36];
      @(posedge clk_core);
      while (!chv_ready) @(posedge clk_core);
    end
    @(negedge clk_core);
    chv_valid = 1'b0;
  endtask

  task automatic send_chv_beat(input logic first, input logic [3:0] seq);
    @(negedge clk_core);
    chv_valid = 1'b1;
    chv_first = first;
    chv_chan = 6'd1;
    chv_seq = seq;
    @(posedge clk_core);
    while (!chv_ready) @(posedge clk_core);
    @(negedge clk_core);
    chv_valid = 1'b0;
  endtask

  task automatic send_beats(input logic [5:0] chan, input logic [3:0] seq, input int count, input logic first);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_first = first && i == 0;
      smp_chan = chan;
      smp_seq = seq;
      smp_data = smp_beats[i % 1890];
      @(posedge clk_core);
      while (!smp_ready) @(posedge clk_core);
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
  endtask

  // carrier and result checks
  int beat_count = 0;
  int result_count = 0;
  logic [23:0] last_result;
  logic [5:0] last_result_chan;
  logic [5:0] expect_chan = '0;

  always @(posedge clk_core) begin
    if (car_valid && car_ready) begin
      if (car_index !== 12'(2 * beat_count)) fail($sformatf("beat %0d has car_index %0d", beat_count, car_index));
      else if (car_data !== car_beats[beat_count]) fail($sformatf("beat %0d: %016x, expected %016x", beat_count, car_data, car_beats[beat_count]));
      if (car_chan !== expect_chan) fail($sformatf("car_chan %0d, expected %0d", car_chan, expect_chan));
      beat_count = (beat_count == 1871) ? 0 : beat_count + 1;
    end
    if (si_valid && si_ready) begin
      result_count++;
      last_result = {1'b0, si_overflow, si_word, si_margin};
      last_result_chan = si_chan;
    end
    if (stall != 0) begin
      car_ready <= ($urandom % 4) != 0;
      si_ready <= ($urandom % 8) == 0;
    end
  end

  task automatic wait_results(input int count);
    int cycles = 0;
    while (result_count < count && cycles < 40000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (result_count < count) fail($sformatf("only %0d of %0d SI results", result_count, count));
  endtask

  task automatic check_result(input logic [23:0] want, input string what);
    if (last_result !== want) fail($sformatf("%s: SI result %06x, expected %06x", what, last_result, want));
  endtask

  task automatic start();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (4) @(negedge clk_apb);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (3) @(negedge clk_apb);
  endtask

  // runs
  task automatic run_body();
    apb_write(12'h000, 32'd1);
    settle();
    expect_chan = 6'd5;
    send_burst(6'd5, 4'd3, 36);
    send_beats(6'd5, 4'd3, 1890, 1'b1);
    fork
      send_burst(6'd5, 4'd4, 36);
    join_none
    send_beats(6'd5, 4'd4, 1890, 1'b1);
    wait_results(2);
    check_result(si_expect[0], "body");
    if (last_result_chan !== 6'd5) fail("si_chan");
    if (beat_count != 0) fail($sformatf("unload ended after %0d beats", beat_count));
    settle();
    expect_read(12'h010, 32'd2, "BODY_COUNT");
    expect_read(12'h014, {31'd0, si_expect[0][22]} * 2, "OVERFLOW_COUNT");
    expect_read(12'h020, 32'd0, "SI_MISSING_COUNT");
    expect_read(12'h00c, {29'd0, si_expect[0][22], 2'b01}, "STATUS");
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    expect_read(12'h000, 32'd0, "CTRL reset");
    expect_read(12'h004, 32'd48, "CHAN_COUNT reset");
    expect_read(12'h008, 32'd0, "CLEAR");
    expect_read(12'h00c, 32'd0, "STATUS reset");
    for (int a = 12'h010; a <= 12'h020; a += 4) expect_read(12'(a), 32'd0, "count reset");
    expect_read(12'h024, 32'h4244_0001, "ID");
    expect_read(12'h028, 32'(LANES), "CONFIG");
    apb_write(12'h004, 32'hffff_ffe5);
    expect_read(12'h004, 32'h25, "CHAN_COUNT");
    apb_write(12'h000, 32'hffff_ffff);
    expect_read(12'h000, 32'd1, "CTRL");
    for (int a = 12'h00c; a <= 12'h028; a += 4) expect_error(1'b1, 12'(a), "write to RO");
    expect_read(12'h000, 32'd1, "CTRL after RO writes");
    expect_error(1'b0, 12'h02c, "unmapped read");
    expect_error(1'b1, 12'h02c, "unmapped write");
    expect_error(1'b0, 12'hffc, "unmapped read");
    expect_error(1'b1, 12'h800, "unmapped write");
    repeat (20) @(negedge clk_apb);
    expect_read(12'h00c, 32'd1, "STATUS enable applied");
    if (dut.core_chan_count !== 6'h25) fail("CHAN_COUNT not applied in the core");
    apb_write(12'h000, 32'd0);
    repeat (20) @(negedge clk_apb);
    expect_read(12'h00c, 32'd0, "STATUS enable cleared");
    // clear against increment, in the core
    force dut.smp_error = 1'b1;
    repeat (5) @(posedge clk_core);
    release dut.smp_error;
    settle();
    expect_read(12'h018, 32'd5, "SMP_ERROR_COUNT forced");
    @(negedge clk_core);
    force dut.smp_error = 1'b1;
    force dut.core_clear = 1'b1;
    @(negedge clk_core);
    release dut.core_clear;
    release dut.smp_error;
    if (dut.smp_error_count !== 16'd0) fail("clear lost against an increment");
    force dut.smp_error_count = 16'hfffe;
    @(negedge clk_core);
    release dut.smp_error_count;
    force dut.smp_error = 1'b1;
    repeat (3) @(negedge clk_core);
    release dut.smp_error;
    if (dut.smp_error_count !== 16'hffff) fail("count does not saturate");
    apb_write(12'h008, 32'd1);
    settle();
    expect_read(12'h018, 32'd0, "CLEAR");
  endtask

  task automatic run_framing();
    logic [31:0] rdata;
    apb_write(12'h004, 32'd8);
    apb_write(12'h000, 32'd1);
    settle();
    // stray beats, one count a run
    send_beats(6'd1, 4'd0, 3, 1'b0);
    // short body, then a mistag inside the next body
    send_beats(6'd1, 4'd0, 100, 1'b1);
    send_beats(6'd1, 4'd0, 50, 1'b1);
    send_beats(6'd2, 4'd0, 10, 1'b0);
    // tag not below CHAN_COUNT
    send_beats(6'd8, 4'd0, 20, 1'b1);
    settle();
    expect_read(12'h018, 32'd4, "SMP_ERROR_COUNT");
    // stray run, short burst, mistag, dropped beats, then an older burst held
    send_chv_beat(1'b0, 4'd0);
    send_chv_beat(1'b0, 4'd0);
    send_burst(6'd1, 4'd0, 10);
    send_burst(6'd1, 4'd0, 20);
    send_chv_beat(1'b0, 4'd9);
    send_chv_beat(1'b0, 4'd0);
    send_chv_beat(1'b0, 4'd0);
    send_burst(6'd1, 4'd6, 36);
    settle();
    expect_read(12'h01c, 32'd3, "CHV_ERROR_COUNT");
    // body seq 7: the held burst (6) is older and dropped, result missing
    expect_chan = 6'd1;
    send_beats(6'd1, 4'd7, 1890, 1'b1);
    wait_results(1);
    check_result({1'b0, si_expect[0][22], 22'd0}, "missing result");
    settle();
    expect_read(12'h01c, 32'd4, "CHV_ERROR_COUNT stale");
    expect_read(12'h020, 32'd1, "SI_MISSING_COUNT");
    // a later burst is kept, then used by its own body
    send_burst(6'd1, 4'd9, 36);
    send_beats(6'd1, 4'd8, 1890, 1'b1);
    wait_results(2);
    check_result({1'b0, si_expect[0][22], 22'd0}, "body before the kept burst");
    send_beats(6'd1, 4'd9, 1890, 1'b1);
    wait_results(3);
    check_result(si_expect[0], "body after the errors");
    settle();
    expect_read(12'h020, 32'd2, "SI_MISSING_COUNT");
    expect_read(12'h018, 32'd4, "SMP_ERROR_COUNT");
    expect_read(12'h010, 32'd3, "BODY_COUNT");
  endtask

  task automatic run_reset();
    logic [31:0] rdata;
    int cycles;
    apb_write(12'h000, 32'd1);
    settle();
    send_beats(6'd2, 4'd0, 3, 1'b0);
    settle();
    expect_read(12'h018, 32'd1, "SMP_ERROR_COUNT before reset");
    expect_chan = 6'd2;
    fork
      send_burst(6'd2, 4'd1, 36);
      send_beats(6'd2, 4'd1, 1000, 1'b1);
    join
    // core reset alone in mid-body
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    #1;
    if (smp_ready !== 1'b0 || chv_ready !== 1'b0 || car_valid !== 1'b0 || si_valid !== 1'b0)
      fail("core outputs in the first cycle after the reset");
    @(posedge clk_core);
    #1;
    if (chv_ready !== 1'b1) fail("chv_ready not up in the second cycle after the reset");
    apb_read(12'h018, rdata);
    if (rdata !== 32'd1) fail("shadow changed before the fresh snapshot");
    cycles = 0;
    while (dut.core_enable !== 1'b1 && cycles < 40) begin
      @(negedge clk_apb);
      cycles++;
    end
    if (dut.core_enable !== 1'b1) fail("CTRL not re-applied after the core reset");
    settle();
    expect_read(12'h018, 32'd0, "SMP_ERROR_COUNT after core reset");
    // rest of the cut body arrives as strays, then a correct body
    beat_count = 0;
    send_beats(6'd2, 4'd1, 10, 1'b0);
    fork
      send_burst(6'd2, 4'd2, 36);
      send_beats(6'd2, 4'd2, 1890, 1'b1);
    join
    wait_results(1);
    check_result(si_expect[0], "body after core reset");
    // apb reset alone: pready low while in reset, high in the first cycle after
    @(negedge clk_apb);
    rst_apb_n = 1'b0;
    repeat (3) @(posedge clk_apb);
    #1;
    if (apb_pready !== 1'b0) fail("pready during APB reset");
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    cycles = 0;
    while (dut.rst_apb !== 1'b0) begin
      @(posedge clk_apb);
      #1;
      if (dut.rst_apb === 1'b1 && apb_pready !== 1'b0) fail("pready during APB reset");
    end
    if (apb_pready !== 1'b1) fail("pready not 1 in the first cycle after the APB reset");
    repeat (20) @(negedge clk_apb);
    if (dut.core_enable !== 1'b0) fail("enable not cleared in the core after the APB reset");
    expect_read(12'h000, 32'd0, "CTRL after APB reset");
    settle();
    expect_read(12'h018, 32'd1, "SMP_ERROR_COUNT kept over the APB reset");
    expect_read(12'h010, 32'd1, "BODY_COUNT kept over the APB reset");
  endtask

  // apb reset edge, cycle n ends at the n-th clk_apb edge after the pin falls
  logic ready_seen [1:12];
  int done_edge;

  task automatic pulse_with_transfer(input int low, input int setup, input logic write, input logic [11:0] address,
                                     input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    done_edge = 0;
    rdata = 'x;
    error = 1'bx;
    @(posedge clk_apb);
    for (int n = 1; n <= 12; n++) begin
      @(negedge clk_apb);
      if (n == 1) rst_apb_n = 1'b0;
      if (n == low + 1) rst_apb_n = 1'b1;
      if (setup != 0 && done_edge == 0 && n == setup) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
      end else if (setup != 0 && done_edge == 0 && n > setup) begin
        apb_penable = 1'b1;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      ready_seen[n] = apb_pready;
      if (apb_psel && apb_penable && apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done_edge = n;
      end
    end
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // the flops take the reset at edges 3 to low + 2
  task automatic check_ready(input int low, input string what);
    logic want;
    string cycle;
    for (int n = 1; n <= 12; n++) begin
      want = n <= 3 || n >= low + 3;
      if (n == 3) cycle = "the cycle that ends where the reset takes effect";
      else if (n == low + 3) cycle = "the first cycle after the reset";
      else if (n > 3 && n < low + 3) cycle = $sformatf("the cycle that ends at edge %0d, in reset", n);
      else cycle = $sformatf("the cycle that ends at edge %0d", n);
      if (ready_seen[n] !== want) fail($sformatf("%s: pready %b in %s", what, ready_seen[n], cycle));
    end
  endtask

  logic watch_enable = 1'b0;
  logic enable_applied;

  always @(posedge clk_core) begin
    if (watch_enable && dut.core_enable === 1'b1) enable_applied <= 1'b1;
  end

  task automatic check_done(input int want, input string what);
    if (done_edge == 0) fail($sformatf("%s: the transfer never completes", what));
    else if (done_edge != want)
      fail($sformatf("%s: the transfer completes at edge %0d after the pin falls, expected %0d", what, done_edge, want));
  endtask

  task automatic check_after_reset(input string what);
    repeat (40) @(negedge clk_apb);
    expect_read(12'h000, 32'd0, {what, ", CTRL after the reset"});
    expect_read(12'h004, 32'd48, {what, ", CHAN_COUNT after the reset"});
    expect_read(12'h00c, 32'd0, {what, ", STATUS after the reset"});
    if (dut.core_chan_count !== 6'd48) fail($sformatf("%s: CHAN_COUNT %0d in the core", what, dut.core_chan_count));
  endtask

  task automatic prepare(input logic [31:0] ctrl, input logic [31:0] chan_count);
    apb_write(12'h004, chan_count);
    apb_write(12'h000, ctrl);
    settle();
    expect_read(12'h00c, ctrl, "STATUS before the reset");
  endtask

  // A transfer whose setup cycle ends at the edge at which the reset takes effect started before the domain
  // was in reset, so it waits through the reset and completes by the rules of the section Registers: read
  // data registered at the edge that ends the setup cycle, and pslverr for an unmapped address or a write of a
  // RO address. With test_mode = 0 the flops take the reset at edges 3 to low + 2 and the transfer completes
  // in the first cycle after it. With test_mode = 1 the pin acts on the flops without synchronization, at
  // edges 1 to low, and the transfer must complete after the reset, within two cycles.
  task automatic held_transfer(input int low, input logic write, input logic [11:0] address,
                               input logic [31:0] wdata, input logic [31:0] want_data, input logic want_error,
                               input string what);
    logic [31:0] rdata;
    logic error;
    string name;
    name = $sformatf("%s held through the reset, %0d cycles low", what, low);
    if (test_mode) name = {name, ", test mode"};
    pulse_with_transfer(low, test_mode ? 1 : 3, write, address, wdata, rdata, error);
    if (test_mode) begin
      if (done_edge == 0) fail($sformatf("%s: the transfer never completes", name));
      else if (done_edge <= low || done_edge > low + 2)
        fail($sformatf("%s: the transfer completes at edge %0d after the pin falls, expected %0d or %0d", name,
                       done_edge, low + 1, low + 2));
    end else begin
      check_ready(low, name);
      check_done(low + 3, name);
    end
    if (!write && rdata !== want_data) fail($sformatf("%s: prdata %08x, expected %08x", name, rdata, want_data));
    if (error !== want_error) fail($sformatf("%s: pslverr %b, expected %b", name, error, want_error));
    check_after_reset(name);
  endtask

  task automatic run_held_transfers();
    for (int low = 2; low <= 4; low += 2) begin
      prepare(32'd1, 32'd48);
      held_transfer(low, 1'b0, 12'h024, 32'd0, 32'h4244_0001, 1'b0, "ID read");
      prepare(32'd1, 32'd33);
      held_transfer(low, 1'b0, 12'h004, 32'd0, 32'd33, 1'b0, "CHAN_COUNT read");
      prepare(32'd1, 32'd48);
      held_transfer(low, 1'b0, 12'h030, 32'd0, 32'd0, 1'b1, "unmapped read");
      prepare(32'd1, 32'd48);
      held_transfer(low, 1'b1, 12'h00c, 32'd7, 32'd0, 1'b1, "STATUS write");
    end
  endtask

  task automatic run_reset_edge();
    logic [31:0] rdata;
    logic error;

    // read in the access cycle that ends where the reset takes effect
    prepare(32'd1, 32'd48);
    pulse_with_transfer(2, 2, 1'b0, 12'h024, 32'd0, rdata, error);
    check_ready(2, "ID read");
    check_done(3, "ID read");
    if (rdata !== 32'h4244_0001 || error !== 1'b0)
      fail($sformatf("ID read: prdata %08x, pslverr %b", rdata, error));
    check_after_reset("ID read");

    // writes in the same slot complete and are then reset
    prepare(32'd1, 32'd48);
    pulse_with_transfer(2, 2, 1'b1, 12'h004, 32'd21, rdata, error);
    check_ready(2, "CHAN_COUNT write");
    check_done(3, "CHAN_COUNT write");
    if (error !== 1'b0) fail($sformatf("CHAN_COUNT write: pslverr %b", error));
    check_after_reset("CHAN_COUNT write");

    // the core sees the pin low long before the write completes, so the enable must never reach it
    prepare(32'd0, 32'd30);
    enable_applied = 1'b0;
    watch_enable = 1'b1;
    pulse_with_transfer(2, 2, 1'b1, 12'h000, 32'd1, rdata, error);
    check_ready(2, "CTRL write");
    check_done(3, "CTRL write");
    if (error !== 1'b0) fail($sformatf("CTRL write: pslverr %b", error));
    check_after_reset("CTRL write");
    watch_enable = 1'b0;
    if (enable_applied) fail("CTRL write: enable applied in the core");

    // setup in the first cycle after the reset
    prepare(32'd1, 32'd33);
    pulse_with_transfer(2, 5, 1'b0, 12'h004, 32'd0, rdata, error);
    check_ready(2, "read after the reset");
    check_done(6, "read after the reset");
    if (rdata !== 32'd48 || error !== 1'b0)
      fail($sformatf("read after the reset: CHAN_COUNT %08x, pslverr %b", rdata, error));
    check_after_reset("read after the reset");

    // a longer reset, four cycles low
    prepare(32'd1, 32'd33);
    pulse_with_transfer(4, 2, 1'b1, 12'h004, 32'd21, rdata, error);
    check_ready(4, "CHAN_COUNT write, long reset");
    check_done(3, "CHAN_COUNT write, long reset");
    if (error !== 1'b0) fail($sformatf("CHAN_COUNT write, long reset: pslverr %b", error));
    check_after_reset("CHAN_COUNT write, long reset");

    prepare(32'd1, 32'd33);
    pulse_with_transfer(4, 7, 1'b0, 12'h024, 32'd0, rdata, error);
    check_ready(4, "read after a long reset");
    check_done(8, "read after a long reset");
    if (rdata !== 32'h4244_0001 || error !== 1'b0)
      fail($sformatf("read after a long reset: prdata %08x, pslverr %b", rdata, error));
    check_after_reset("read after a long reset");

    // setup cycle ending where the reset takes effect, in both modes
    run_held_transfers();
    test_mode = 1'b1;
    run_held_transfers();
    test_mode = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("case=%s", prefix));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("stall=%d", stall));
    $readmemh({prefix, ".smp"}, smp_beats);
    $readmemh({prefix, ".chv"}, chv_values);
    $readmemh({prefix, ".car"}, car_beats);
    $readmemh({prefix, ".si"}, si_expect);
    start();
    case (test)
      "body":    run_body();
      "apb":     run_apb();
      "framing": run_framing();
      "reset":   run_reset();
      "reset_edge": run_reset_edge();
      default:   fail({"unknown test ", test});
    endcase
    if (failures == 0) $display("PASS %s", test);
    else $error("%0d failures in %s", failures, test);
    $finish;
  end

  initial begin
    #200ms;
    $error("time-out");
    $finish;
  end

endmodule
