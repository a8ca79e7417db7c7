`timescale 1ns/1ps

module body_demod_tb;

  localparam int SAMPLE_BEATS = 1890;
  localparam int CARRIER_BEATS = 1872;
  localparam int BURST_BEATS = 36;
  localparam int CASES = 7;
  localparam int OVERFLOW_CASE = 6;
  localparam int ERROR_LIMIT = 25;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CHAN_COUNT = 12'h004;
  localparam logic [11:0] ADDR_CLEAR = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BODY_COUNT = 12'h010;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h014;
  localparam logic [11:0] ADDR_SMP_ERROR_COUNT = 12'h018;
  localparam logic [11:0] ADDR_CHV_ERROR_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_SI_MISSING_COUNT = 12'h020;
  localparam logic [11:0] ADDR_ID = 12'h024;
  localparam logic [11:0] ADDR_CONFIG = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4244_0001;

  // clocks
  real period_ns = 0.91858;
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, clk_core period %f ns", period_ns);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #5 clk_apb = ~clk_apb;

  // design ports
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic thru_in_valid = 1'b0;
  logic [287:0] thru_in_data = '0;
  wire thru_out_valid;
  wire [287:0] thru_out_data;

  logic smp_valid = 1'b0;
  wire smp_ready;
  logic smp_first = 1'b0;
  logic [5:0] smp_chan = '0;
  logic [3:0] smp_seq = '0;
  logic [47:0] smp_data = '0;

  logic chv_valid = 1'b0;
  wire chv_ready;
  logic chv_first = 1'b0;
  logic [5:0] chv_chan = '0;
  logic [3:0] chv_seq = '0;
  logic [31:0] chv_data = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire car_valid;
  logic car_ready = 1'b0;
  wire [5:0] car_chan;
  wire [11:0] car_index;
  wire [63:0] car_data;

  wire si_valid;
  logic si_ready = 1'b0;
  wire [5:0] si_chan;
  wire [5:0] si_word;
  wire [15:0] si_margin;
  wire si_overflow;

  body_demod dut (
    .clk_core       (clk_core),
    .clk_apb        (clk_apb),
    .rst_core_n     (rst_core_n),
    .rst_apb_n      (rst_apb_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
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

  // run control
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 100000;
  int lanes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      $display("BENCH FAIL: watchdog, %s still running after %0d clk_core cycles", test_name, cycle);
      $finish;
    end
  end

  // random numbers, seeded by +seed so that a run repeats in every simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [47:0] random48();
    logic [63:0] both;
    both = {random32(), random32()};
    return both[47:0];
  endfunction

  // expected results from the model's vector files
  string case_names [CASES] = '{"body0", "body1", "body2", "body3", "body4", "body5", "overflow0"};
  logic [47:0] sample_memory [CASES * SAMPLE_BEATS];
  logic [31:0] channel_memory [CASES * BURST_BEATS];
  logic [63:0] carrier_memory [CASES * CARRIER_BEATS];
  logic [31:0] result_memory [CASES];

  task automatic load_cases();
    string base;
    for (int c = 0; c < CASES; c++) begin
      sample_memory[c * SAMPLE_BEATS] = '1;
      sample_memory[c * SAMPLE_BEATS + SAMPLE_BEATS - 1] = '1;
      channel_memory[c * BURST_BEATS] = '1;
      channel_memory[c * BURST_BEATS + BURST_BEATS - 1] = '1;
      carrier_memory[c * CARRIER_BEATS] = '1;
      carrier_memory[c * CARRIER_BEATS + CARRIER_BEATS - 1] = '1;
      result_memory[c] = '1;
      base = {"tests/cases/", case_names[c]};
      $readmemh({base, ".smp"}, sample_memory, c * SAMPLE_BEATS, c * SAMPLE_BEATS + SAMPLE_BEATS - 1);
      $readmemh({base, ".chv"}, channel_memory, c * BURST_BEATS, c * BURST_BEATS + BURST_BEATS - 1);
      $readmemh({base, ".car"}, carrier_memory, c * CARRIER_BEATS, c * CARRIER_BEATS + CARRIER_BEATS - 1);
      $readmemh({base, ".si"}, result_memory, c, c);

      // a missing or short file leaves the end markers in place
      if (sample_memory[c * SAMPLE_BEATS] === '1 || sample_memory[c * SAMPLE_BEATS + SAMPLE_BEATS - 1] === '1 ||
          $isunknown(sample_memory[c * SAMPLE_BEATS + SAMPLE_BEATS - 1]))
        fail({"cannot read ", base, ".smp"});
      if (channel_memory[c * BURST_BEATS] === '1 || channel_memory[c * BURST_BEATS + BURST_BEATS - 1] === '1 ||
          $isunknown(channel_memory[c * BURST_BEATS + BURST_BEATS - 1]))
        fail({"cannot read ", base, ".chv"});
      if (carrier_memory[c * CARRIER_BEATS] === '1 || carrier_memory[c * CARRIER_BEATS + CARRIER_BEATS - 1] === '1 ||
          $isunknown(carrier_memory[c * CARRIER_BEATS + CARRIER_BEATS - 1]))
        fail({"cannot read ", base, ".car"});
      if (result_memory[c] === '1 || $isunknown(result_memory[c]) || result_memory[c][31:23] != 0)
        fail({"cannot read ", base, ".si"});
    end
  endtask

  function automatic logic case_overflow(int case_id);
    return result_memory[case_id][22];
  endfunction

  // reset tracking, pins as seen at each clock edge
  logic [7:0] core_reset_history = 8'hFF;
  logic [7:0] apb_reset_history = 8'hFF;
  logic core_was_reset = 1'b0;
  logic apb_was_reset = 1'b0;

  always @(posedge clk_core) core_reset_history <= {core_reset_history[6:0], rst_core_n};
  always @(posedge clk_apb) apb_reset_history <= {apb_reset_history[6:0], rst_apb_n};

  // the flops take the reset from the third rising edge after the pin falls to the
  // second after it rises, which is where history[2] shows the pin low
  wire core_in_reset = !core_reset_history[2];
  wire core_first_after_reset = core_reset_history[1] && !core_reset_history[2];
  wire core_reset_near = core_reset_history[4:0] != 5'h1F;
  wire apb_in_reset = !apb_reset_history[1] && !apb_reset_history[2];
  wire apb_first_after_reset = apb_reset_history[1] && !apb_reset_history[2];

  int core_resets_checked = 0;
  longint core_reset_end_cycle = 0;

  always @(negedge clk_core) begin : core_reset_monitor
    if (core_in_reset) begin
      core_was_reset = 1'b1;
      if (smp_ready !== 1'b0 || chv_ready !== 1'b0 || car_valid !== 1'b0 || si_valid !== 1'b0)
        fail($sformatf("core in reset: smp_ready %b chv_ready %b car_valid %b si_valid %b, all must be 0",
                       smp_ready, chv_ready, car_valid, si_valid));
      if (core_first_after_reset) begin
        core_resets_checked++;
        core_reset_end_cycle = cycle;
        if (apb_was_reset && apb_reset_history[1] && apb_pready !== 1'b1)
          fail("first cycle after the core reset: apb_pready must stay 1");
      end
    end else if (core_was_reset && $isunknown({smp_ready, chv_ready, car_valid, si_valid}))
      fail($sformatf("unknown control output: smp_ready %b chv_ready %b car_valid %b si_valid %b",
                     smp_ready, chv_ready, car_valid, si_valid));
  end

  // pready may fall one cycle ahead of the registers, and is 1 from the first cycle after
  always @(negedge clk_apb) begin : apb_reset_monitor
    if (apb_in_reset) begin
      apb_was_reset = 1'b1;
      if (apb_pready !== 1'b0)
        fail($sformatf("APB domain in reset: apb_pready %b, must be 0", apb_pready));
    end else if (apb_was_reset && apb_reset_history[1] && apb_pready !== 1'b1)
      fail($sformatf("APB domain out of reset: apb_pready %b, must be 1", apb_pready));
  end

  function automatic longint core_cycles_for_apb(int apb_cycles);
    return longint'(apb_cycles * 10.0 / period_ns) + 2;
  endfunction

  // through bus, with random data and valid in every run
  int thru_mode = 0;
  int thru_valid_percent = 50;
  int thru_driven = 0;
  longint thru_beats_checked = 0;
  logic thru_history_valid [2] = '{1'b0, 1'b0};
  logic [287:0] thru_history_data [2];
  logic [287:0] thru_held_data;
  logic thru_held_known = 1'b0;

  always @(negedge clk_core) begin : thru_driver
    logic [287:0] data;
    logic valid;

    // the output carries the beat driven two falling edges ago, and the held data
    // may change while the core is in reset
    if (thru_driven >= 2) begin
      if (thru_out_valid !== thru_history_valid[1])
        fail($sformatf("thru_out_valid %b, expected %b", thru_out_valid, thru_history_valid[1]));
      if (thru_history_valid[1]) begin
        if (thru_out_data !== thru_history_data[1])
          fail($sformatf("thru_out_data %h, expected %h", thru_out_data, thru_history_data[1]));
        thru_held_data = thru_history_data[1];
        thru_held_known = 1'b1;
        thru_beats_checked++;
      end else if (thru_held_known && !core_reset_near && thru_out_data !== thru_held_data)
        fail($sformatf("thru_out_data %h while not valid, expected the last beat %h", thru_out_data, thru_held_data));
      if (core_reset_near)
        thru_held_known = 1'b0;
    end

    for (int word = 0; word < 9; word++)
      data[word * 32 +: 32] = random32();
    case (thru_mode)
      1: valid = 1'b1;
      2: valid = 1'b0;
      3: valid = thru_driven[0];
      default: valid = random_below(100) < thru_valid_percent;
    endcase
    thru_in_valid = valid;
    thru_in_data = data;
    thru_history_valid[1] = thru_history_valid[0];
    thru_history_data[1] = thru_history_data[0];
    thru_history_valid[0] = valid;
    thru_history_data[0] = data;
    thru_driven++;
  end

  // sample stream
  typedef struct packed {
    logic first;
    logic mark;
    logic [5:0] chan;
    logic [3:0] seq;
    logic [47:0] data;
  } sample_beat_t;

  sample_beat_t sample_queue [$];
  int sample_gap_percent = 0;
  int sample_long_gap_permille = 0;
  int sample_withdraw_percent = 0;
  int sample_gap = 0;
  logic sample_holding = 1'b0;
  longint samples_accepted = 0;
  longint first_accept_cycles [$];
  logic record_sample_cycles = 1'b0;
  longint sample_accept_cycles [$];

  always @(negedge clk_core) begin : sample_driver
    sample_beat_t beat;
    logic present;

    // a beat not yet taken may be withdrawn and offered again later
    present = 1'b0;
    if (sample_holding && sample_queue.size() > 0)
      present = random_below(100) >= sample_withdraw_percent;
    else if (sample_queue.size() > 0) begin
      if (sample_gap > 0)
        sample_gap--;
      else if (sample_long_gap_permille > 0 && random_below(1000) < sample_long_gap_permille)
        sample_gap = 20 + random_below(180);
      else
        present = random_below(100) >= sample_gap_percent;
    end
    if (present) begin
      beat = sample_queue[0];
      smp_valid = 1'b1;
      smp_first = beat.first;
      smp_chan = beat.chan;
      smp_seq = beat.seq;
      smp_data = beat.data;

      // ready is registered, so what it shows now decides the coming edge
      if (smp_ready === 1'b1) begin
        void'(sample_queue.pop_front());
        sample_holding = 1'b0;
        samples_accepted++;
        if (beat.mark)
          first_accept_cycles.push_back(cycle);
        if (record_sample_cycles)
          sample_accept_cycles.push_back(cycle);
      end else
        sample_holding = 1'b1;
    end else begin
      sample_holding = 1'b0;
      smp_valid = 1'b0;
      {smp_first, smp_chan, smp_seq} = 11'(random32());
      smp_data = random48();
    end
  end

  // channel-value stream
  typedef struct packed {
    logic first;
    logic [5:0] chan;
    logic [3:0] seq;
    logic [31:0] data;
  } channel_beat_t;

  channel_beat_t channel_queue [$];
  int channel_gap_percent = 0;
  int channel_withdraw_percent = 0;
  logic channel_holding = 1'b0;
  longint channel_values_accepted = 0;

  always @(negedge clk_core) begin : channel_driver
    channel_beat_t beat;
    logic present;
    present = 1'b0;
    if (channel_holding && channel_queue.size() > 0)
      present = random_below(100) >= channel_withdraw_percent;
    else if (channel_queue.size() > 0)
      present = random_below(100) >= channel_gap_percent;
    if (present) begin
      beat = channel_queue[0];
      chv_valid = 1'b1;
      chv_first = beat.first;
      chv_chan = beat.chan;
      chv_seq = beat.seq;
      chv_data = beat.data;
      if (chv_ready === 1'b1) begin
        void'(channel_queue.pop_front());
        channel_holding = 1'b0;
        channel_values_accepted++;
      end else
        channel_holding = 1'b1;
    end else begin
      channel_holding = 1'b0;
      chv_valid = 1'b0;
      {chv_first, chv_chan, chv_seq} = 11'(random32());
      chv_data = random32();
    end
  end

  // expected bodies and counts
  typedef struct packed {
    int case_id;
    logic [5:0] chan;
    logic missing;
  } body_t;

  body_t carrier_expect [$];
  body_t result_expect [$];
  int next_seq = 0;
  int expected_bodies = 0;
  int expected_overflows = 0;
  int expected_sample_errors = 0;
  int expected_channel_errors = 0;
  int expected_missing = 0;
  logic expected_enable = 1'b0;
  logic expected_last_overflow = 1'b0;

  function automatic int take_seq();
    int seq;
    seq = next_seq;
    next_seq = (next_seq + 1) % 16;
    return seq;
  endfunction

  task automatic push_sample(logic first, logic [5:0] chan, logic [3:0] seq, logic [47:0] data, logic mark = 1'b0);
    sample_beat_t beat;
    beat.first = first;
    beat.mark = mark;
    beat.chan = chan;
    beat.seq = seq;
    beat.data = data;
    sample_queue.push_back(beat);
  endtask

  task automatic push_channel(logic first, logic [5:0] chan, logic [3:0] seq, logic [31:0] data);
    channel_beat_t beat;
    beat.first = first;
    beat.chan = chan;
    beat.seq = seq;
    beat.data = data;
    channel_queue.push_back(beat);
  endtask

  task automatic queue_samples(int case_id, int chan, int seq, int beats = SAMPLE_BEATS);
    for (int b = 0; b < beats; b++)
      push_sample(b == 0, 6'(chan), 4'(seq), sample_memory[case_id * SAMPLE_BEATS + b], b == 0);
  endtask

  task automatic queue_burst(int case_id, int chan, int seq, int beats = BURST_BEATS);
    for (int b = 0; b < beats; b++)
      push_channel(b == 0, 6'(chan), 4'(seq), channel_memory[case_id * BURST_BEATS + b]);
  endtask

  task automatic expect_body(int case_id, int chan, logic missing);
    body_t body;
    body.case_id = case_id;
    body.chan = 6'(chan);
    body.missing = missing;
    carrier_expect.push_back(body);
    result_expect.push_back(body);
  endtask

  // a body with its own channel values, sent ahead of the samples
  task automatic queue_body(int case_id, int chan);
    int seq;
    seq = take_seq();
    queue_burst(case_id, chan, seq);
    queue_samples(case_id, chan, seq);
    expect_body(case_id, chan, 1'b0);
  endtask

  // carrier sink
  int carrier_ready_percent = 100;
  int carrier_long_stall_permille = 0;
  int carrier_stall = 0;
  int carrier_beat = 0;
  longint carriers_accepted = 0;
  longint last_carrier_cycles [$];
  int bodies_unloaded = 0;
  int results_taken = 0;
  longint results_accepted = 0;
  logic carrier_waiting = 1'b0;
  logic [81:0] carrier_waiting_beat;

  task automatic check_carrier();
    body_t body;
    logic [63:0] expected;
    if (carrier_expect.size() == 0) begin
      fail($sformatf("carrier beat with no body expected: chan %0d index %0d", car_chan, car_index));
      return;
    end
    body = carrier_expect[0];
    if (carrier_beat == 0) begin
      if (results_taken < bodies_unloaded)
        fail($sformatf("unload of body %0d began before the SI result of the body before it was accepted",
                       bodies_unloaded));
      bodies_unloaded++;
    end
    expected = carrier_memory[body.case_id * CARRIER_BEATS + carrier_beat];
    if (car_chan !== body.chan || car_index !== 12'(2 * carrier_beat) || car_data !== expected)
      fail($sformatf("%s beat %0d: chan %0d index %0d data %h, expected chan %0d index %0d data %h",
                     case_names[body.case_id], carrier_beat, car_chan, car_index, car_data,
                     body.chan, 2 * carrier_beat, expected));
    carrier_beat++;
    carriers_accepted++;
    if (carrier_beat == CARRIER_BEATS) begin
      void'(carrier_expect.pop_front());
      carrier_beat = 0;
      last_carrier_cycles.push_back(cycle);
    end
  endtask

  always @(negedge clk_core) begin : carrier_sink
    logic ready;
    if (carrier_stall > 0) begin
      carrier_stall--;
      ready = 1'b0;
    end else if (carrier_long_stall_permille > 0 && random_below(1000) < carrier_long_stall_permille) begin
      carrier_stall = 50 + random_below(350);
      ready = 1'b0;
    end else
      ready = random_below(100) < carrier_ready_percent;
    car_ready = ready;

    // nothing is judged before the first reset has acted, since the flops start at random
    // a beat that waits must stay as it is
    if (carrier_waiting && core_was_reset && !core_reset_near && (car_valid !== 1'b1 || {car_chan, car_index, car_data} !== carrier_waiting_beat))
      fail("carrier beat withdrawn or changed before it was accepted");
    carrier_waiting = car_valid === 1'b1 && !ready;
    carrier_waiting_beat = {car_chan, car_index, car_data};

    if (car_valid === 1'b1 && ready && core_was_reset)
      check_carrier();
  end

  // SI result sink
  int result_ready_percent = 100;
  int result_hold_cycles = 0;
  logic result_waiting = 1'b0;
  logic [28:0] result_waiting_value;

  task automatic check_result();
    body_t body;
    logic [31:0] expected;
    logic [5:0] word;
    logic [15:0] margin;
    if (result_expect.size() == 0) begin
      fail($sformatf("SI result with no body expected: chan %0d word %h margin %0d", si_chan, si_word, si_margin));
      return;
    end
    body = result_expect.pop_front();
    expected = result_memory[body.case_id];
    word = body.missing ? 6'd0 : expected[21:16];
    margin = body.missing ? 16'd0 : expected[15:0];
    if (si_chan !== body.chan || si_word !== word || si_margin !== margin || si_overflow !== expected[22])
      fail($sformatf("%s SI result: chan %0d word %h margin %0d overflow %b, expected chan %0d word %h margin %0d overflow %b%s",
                     case_names[body.case_id], si_chan, si_word, si_margin, si_overflow,
                     body.chan, word, margin, expected[22], body.missing ? " (missing channel values)" : ""));
    results_taken++;
    results_accepted++;
    expected_bodies++;
    expected_overflows += expected[22];
    expected_missing += body.missing;
    expected_last_overflow = expected[22];
  endtask

  always @(negedge clk_core) begin : result_sink
    logic ready;
    if (si_valid === 1'b1 && result_hold_cycles > 0) begin
      result_hold_cycles--;
      ready = 1'b0;
    end else
      ready = random_below(100) < result_ready_percent;
    si_ready = ready;

    if (result_waiting && core_was_reset && !core_reset_near && (si_valid !== 1'b1 || {si_chan, si_word, si_margin, si_overflow} !== result_waiting_value))
      fail("SI result withdrawn or changed before it was accepted");
    result_waiting = si_valid === 1'b1 && !ready;
    result_waiting_value = {si_chan, si_word, si_margin, si_overflow};

    if (si_valid === 1'b1 && ready && core_was_reset)
      check_result();
  end

  // waiting
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_samples(int count);
    while (samples_accepted < longint'(count))
      @(negedge clk_core);
  endtask

  task automatic wait_carriers(int count);
    while (carriers_accepted < longint'(count))
      @(negedge clk_core);
  endtask

  task automatic wait_results(int count);
    while (results_accepted < longint'(count))
      @(negedge clk_core);
  endtask

  task automatic drain();
    while (sample_queue.size() > 0 || channel_queue.size() > 0 || carrier_expect.size() > 0 || result_expect.size() > 0)
      @(negedge clk_core);
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, input logic at_edge = 1'b0);
    int waited;
    if (!at_edge)
      @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    #1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 50) begin
      @(negedge clk_apb);
      #1;
      waited++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to %h not completed", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== expect_error)
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input logic at_edge = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error, at_edge);
    if (error !== 1'b0)
      fail($sformatf("APB read of %h: pslverr %b, expected 0", address, error));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic expect_error = 1'b0,
                           string what = "", logic at_edge = 1'b0);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error, at_edge);
    if (data !== expected || error !== expect_error)
      fail($sformatf("APB read of %h%s: %h pslverr %b, expected %h pslverr %b",
                     address, what, data, error, expected, expect_error));
  endtask

  // a change in the core reaches the shadows within 20 clk_apb cycles, and a write
  // reaches the core within another 20
  task automatic settle(int apb_cycles = 20);
    repeat (apb_cycles) @(negedge clk_apb);
  endtask

  task automatic enable();
    apb_write(ADDR_CTRL, 32'h1);
    expected_enable = 1'b1;
  endtask

  task automatic check_counts(string when = "", logic busy = 1'b0, int apb_cycles = 20);
    settle(apb_cycles);
    apb_check(ADDR_BODY_COUNT, expected_bodies, 1'b0, {" (BODY_COUNT", when, ")"});
    apb_check(ADDR_OVERFLOW_COUNT, expected_overflows, 1'b0, {" (OVERFLOW_COUNT", when, ")"});
    apb_check(ADDR_SMP_ERROR_COUNT, expected_sample_errors, 1'b0, {" (SMP_ERROR_COUNT", when, ")"});
    apb_check(ADDR_CHV_ERROR_COUNT, expected_channel_errors, 1'b0, {" (CHV_ERROR_COUNT", when, ")"});
    apb_check(ADDR_SI_MISSING_COUNT, expected_missing, 1'b0, {" (SI_MISSING_COUNT", when, ")"});
    apb_check(ADDR_STATUS, {29'd0, expected_last_overflow, busy, expected_enable}, 1'b0, {" (STATUS", when, ")"});
  endtask

  task automatic clear_expected_counts();
    expected_bodies = 0;
    expected_overflows = 0;
    expected_sample_errors = 0;
    expected_channel_errors = 0;
    expected_missing = 0;
  endtask

  // resets
  task automatic start_up();
    logic [31:0] config_value;
    repeat (6) @(negedge clk_apb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    while (!apb_first_after_reset)
      @(negedge clk_apb);
    apb_check(ADDR_ID, ID_VALUE, 1'b0, " (ID, first access after power-up)", 1'b1);
    apb_read(ADDR_CONFIG, config_value);
    lanes = int'(config_value[3:0]);
    if (config_value[31:4] != 0 || !(lanes inside {2, 4, 6}))
      fail($sformatf("CONFIG reads %h, expected LANES of 2, 4 or 6", config_value));
  endtask

  // a core reset drops the body in flight with its result, the held burst and the counts
  task automatic core_reset_assert();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    while (!core_in_reset)
      @(negedge clk_core);
    carrier_expect.delete();
    result_expect.delete();
    carrier_beat = 0;
    bodies_unloaded = 0;
    results_taken = 0;
    clear_expected_counts();
    expected_enable = 1'b0;
    expected_last_overflow = 1'b0;
  endtask

  task automatic core_reset_release(int cycles);
    wait_core(cycles);
    rst_core_n = 1'b1;
    while (!core_first_after_reset)
      @(negedge clk_core);
  endtask

  task automatic finish_test();
    wait_core(200);
    if (sample_queue.size() > 0 || channel_queue.size() > 0 || carrier_expect.size() > 0 || result_expect.size() > 0)
      fail($sformatf("%0d samples, %0d channel values, %0d carrier bodies and %0d SI results still pending",
                     sample_queue.size(), channel_queue.size(), carrier_expect.size(), result_expect.size()));
    if (!core_was_reset || !apb_was_reset || core_resets_checked == 0)
      fail("the resets were never seen to act");
    if (thru_beats_checked < 100)
      fail($sformatf("only %0d through-bus beats checked", thru_beats_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    $finish;
  endtask

  // tests
  task automatic test_single();
    longint write_cycle;
    cycle_limit = 30000;
    start_up();
    queue_body(0, 5);
    record_sample_cycles = 1'b1;
    enable();
    write_cycle = cycle;
    wait_samples(1);
    if (sample_accept_cycles[0] > write_cycle + core_cycles_for_apb(20))
      fail($sformatf("enable applied %0d clk_core cycles after the CTRL write, limit 20 clk_apb cycles",
                     sample_accept_cycles[0] - write_cycle));
    record_sample_cycles = 1'b0;
    wait_samples(SAMPLE_BEATS);
    wait_core(600);
    apb_check(ADDR_STATUS, 32'h3, 1'b0, " (STATUS while the body is in the block)");
    drain();
    check_counts();
  endtask

  task automatic test_workload();
    longint body_cycles;
    longint body_interval;
    longint value;
    int bodies;
    bodies = 6;
    cycle_limit = 20000 + bodies * 9000;
    start_up();
    enable();
    for (int b = 0; b < bodies; b++)
      queue_body(b, (7 * b + 3) % 48);
    drain();
    body_cycles = 0;
    body_interval = 0;
    if (first_accept_cycles.size() != bodies || last_carrier_cycles.size() != bodies)
      fail("workload bodies not all measured");
    else
      for (int b = 0; b < bodies; b++) begin
        value = last_carrier_cycles[b] - first_accept_cycles[b];
        if (value > body_cycles)
          body_cycles = value;
        if (b > 0) begin
          value = first_accept_cycles[b] - first_accept_cycles[b - 1];
          if (value > body_interval)
            body_interval = value;
        end
      end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE body_cycles %0d", body_cycles);
    $display("FIGURE body_interval %0d", body_interval);
    check_counts();
  endtask

  task automatic test_stalls();
    cycle_limit = 60000;
    start_up();
    enable();
    sample_gap_percent = 30;
    sample_long_gap_permille = 2;
    sample_withdraw_percent = 10;
    channel_gap_percent = 60;
    channel_withdraw_percent = 10;
    carrier_ready_percent = 70;
    carrier_long_stall_permille = 2;
    result_ready_percent = 40;

    // the first result is held long enough that the second body's unload must wait for it
    result_hold_cycles = 9000;
    queue_body(1, 40);
    queue_body(2, 2);
    queue_body(4, 33);
    drain();
    check_counts();
  endtask

  task automatic test_core_reset();
    int seq_a;
    logic [31:0] value;
    cycle_limit = 35000;
    start_up();
    enable();

    // counts before the reset: stray beats and two short bodies, stray values and a short burst
    for (int b = 0; b < 3; b++)
      push_sample(1'b0, 6'd8, 4'd0, random48());
    for (int body = 0; body < 2; body++)
      for (int b = 0; b < 10; b++)
        push_sample(b == 0, 6'd8, 4'd1, sample_memory[b]);
    for (int b = 0; b < 2; b++)
      push_channel(1'b0, 6'd8, 4'd0, random32());
    queue_burst(0, 8, 1, 5);

    // a body cut off in its load, with its channel values half sent
    seq_a = take_seq();
    queue_burst(1, 8, seq_a, 20);
    queue_samples(1, 8, seq_a);
    wait_samples(3 + 20 + 1000);
    core_reset_assert();

    // the sources carry on, so the rest of the body and burst arrive as stray beats
    for (int b = 20; b < BURST_BEATS; b++)
      push_channel(1'b0, 6'd8, 4'(seq_a), channel_memory[BURST_BEATS + b]);
    expected_channel_errors++;
    expected_sample_errors++;
    record_sample_cycles = 1'b1;
    sample_accept_cycles.delete();

    // a write while the core is in reset reaches it with the re-send
    apb_write(ADDR_CHAN_COUNT, 32'd12);
    for (int b = 0; b < 10; b++)
      push_sample(b == 0, 6'd12, 4'd2, sample_memory[b]);
    expected_sample_errors++;
    queue_body(2, 9);
    core_reset_release(20);

    // the shadows hold the last snapshot from before the reset for 64 cycles
    apb_check(ADDR_SMP_ERROR_COUNT, 32'd3, 1'b0, " (SMP_ERROR_COUNT in the first cycle after the core reset)");
    apb_check(ADDR_CHV_ERROR_COUNT, 32'd2, 1'b0, " (CHV_ERROR_COUNT soon after the core reset)");
    while (cycle < core_reset_end_cycle + core_cycles_for_apb(40))
      @(negedge clk_core);
    apb_read(ADDR_SMP_ERROR_COUNT, value);
    if (value > 2)
      fail($sformatf("SMP_ERROR_COUNT reads %0d, no fresh snapshot 40 clk_apb cycles after the core reset", value));
    if (sample_accept_cycles.size() == 0 || sample_accept_cycles[0] > core_reset_end_cycle + core_cycles_for_apb(40))
      fail("CTRL not re-applied in the core within 40 clk_apb cycles after the core reset");
    record_sample_cycles = 1'b0;
    expected_enable = 1'b1;
    while (first_accept_cycles.size() < 2)
      @(negedge clk_core);
    check_counts(" after the first core reset", 1'b1);

    // second reset in the unload, with the next body waiting at the ports
    wait_carriers(600);
    core_reset_assert();
    queue_body(3, 10);
    core_reset_release(12);
    apb_check(ADDR_STATUS, 32'h3, 1'b0, " (STATUS in the first cycle after the core reset)");
    expected_enable = 1'b1;
    drain();
    check_counts(" after the second core reset");
  endtask

  task automatic test_apb_reset();
    int waited;
    cycle_limit = 35000;
    start_up();
    apb_write(ADDR_CHAN_COUNT, 32'd40);
    apb_check(ADDR_CHAN_COUNT, 32'd40);
    enable();

    // the second body's tag is in range only once the reset restores 48 channels
    queue_body(3, 7);
    queue_body(4, 45);
    wait_samples(SAMPLE_BEATS);
    wait_core(500);

    // reset in the access phase of a read
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_STATUS;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    rst_apb_n = 1'b0;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (6) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    expected_enable = 1'b0;

    // a read whose setup cycle is the first cycle after the reset
    waited = 0;
    do begin
      @(negedge clk_apb);
      waited++;
    end while (!apb_first_after_reset && waited < 10);
    if (apb_pready !== 1'b1)
      fail("apb_pready not 1 in the first cycle after the APB reset");
    apb_check(ADDR_CHAN_COUNT, 32'd48, 1'b0, " (first access after the APB reset)", 1'b1);
    apb_check(ADDR_CTRL, 32'd0, 1'b0, " (CTRL after the APB reset)");
    apb_check(ADDR_ID, ID_VALUE, 1'b0, " (ID after the APB reset)");
    settle(32);
    apb_check(ADDR_STATUS, 32'h2, 1'b0, " (STATUS 40 clk_apb cycles after the APB reset)");

    // the body in flight finishes, then the core stops
    wait_results(1);
    wait_core(3000);
    if (samples_accepted != longint'(SAMPLE_BEATS))
      fail($sformatf("%0d samples accepted with enable cleared by the APB reset", samples_accepted - longint'(SAMPLE_BEATS)));
    check_counts(" after the APB reset");

    enable();
    drain();
    check_counts();
  endtask

  task automatic test_idle_reset();
    cycle_limit = 30000;
    start_up();
    enable();
    queue_body(5, 20);
    drain();
    wait_core(300);
    check_counts(" before the idle reset");

    core_reset_assert();
    queue_body(0, 21);
    record_sample_cycles = 1'b1;
    core_reset_release(10);
    for (int c = 0; c < 50; c++) begin
      @(negedge clk_core);
      if (car_valid !== 1'b0 || si_valid !== 1'b0)
        fail("an output became valid after an idle reset");
    end

    // the APB side sends the enable again by itself
    wait_samples(SAMPLE_BEATS + 1);
    if (sample_accept_cycles[0] > core_reset_end_cycle + core_cycles_for_apb(40))
      fail("CTRL not re-applied in the core within 40 clk_apb cycles after the core reset");
    record_sample_cycles = 1'b0;
    expected_enable = 1'b1;
    drain();
    check_counts();
  endtask

  task automatic test_malformed();
    int seq_x;
    int seq_y;
    int seq_d;
    int seq_v;
    cycle_limit = 45000;
    start_up();
    apb_write(ADDR_CHAN_COUNT, 32'd40);
    enable();
    seq_x = take_seq();
    seq_y = take_seq();

    // stray beats while the loader waits for a first beat: one count for the run
    for (int b = 0; b < 5; b++)
      push_sample(1'b0, 6'd39, 4'(seq_x), random48());
    expected_sample_errors++;

    // short body
    for (int b = 0; b < 100; b++)
      push_sample(b == 0, 6'd1, 4'd3, sample_memory[b]);
    expected_sample_errors++;

    // channel tag changes inside a body, the rest is dropped up to the next first beat
    for (int b = 0; b < 80; b++)
      push_sample(b == 0, b < 60 ? 6'd2 : 6'd3, 4'd4, sample_memory[b]);
    expected_sample_errors++;

    // sequence number changes inside a body
    for (int b = 0; b < 50; b++)
      push_sample(b == 0, 6'd4, b < 40 ? 4'd5 : 4'd6, sample_memory[b]);
    expected_sample_errors++;

    // channel tag not below CHAN_COUNT
    for (int b = 0; b < 30; b++)
      push_sample(b == 0, 6'd40, 4'd7, sample_memory[b]);
    expected_sample_errors++;

    // a body on the top channel, with stray beats after its last
    queue_samples(0, 39, seq_x);
    expect_body(0, 39, 1'b1);
    for (int b = 0; b < 7; b++)
      push_sample(1'b0, 6'd39, 4'(seq_x), random48());
    expected_sample_errors++;

    queue_samples(1, 0, seq_y);
    expect_body(1, 0, 1'b0);

    // channel values: stray values, a short burst, a tag change inside a burst and one on its last value
    for (int b = 0; b < 2; b++)
      push_channel(1'b0, 6'd39, 4'(seq_x), random32());
    expected_channel_errors++;
    queue_burst(2, 39, seq_x, 10);
    expected_channel_errors++;
    for (int b = 0; b < BURST_BEATS; b++)
      push_channel(b == 0, b < 20 ? 6'd39 : 6'd38, 4'(seq_x), channel_memory[b]);
    expected_channel_errors++;
    for (int b = 0; b < BURST_BEATS; b++)
      push_channel(b == 0, 6'd39, b < BURST_BEATS - 1 ? 4'(seq_x) : 4'(seq_x + 3), channel_memory[b]);
    expected_channel_errors++;

    // the body's sequence number with another tag: dropped at the unload, so the result is missing
    queue_burst(0, 38, seq_x);
    expected_channel_errors++;

    // values past a whole burst wait, then count as one run of stray beats
    for (int b = 0; b < 3; b++)
      push_channel(1'b0, 6'd38, 4'(seq_x), random32());
    expected_channel_errors++;
    queue_burst(1, 0, seq_y);

    // by the missing result the other-tag burst is gone and the stray values are counted
    wait_results(1);
    check_counts(" after the missing result", 1'b1);
    drain();
    check_counts();

    // a short body with a whole burst of its own, seven numbers older than the next body at the
    // edge of the older range, dropped when that body has loaded, so the next body must decode
    // (design review R5)
    seq_v = take_seq();
    seq_d = (seq_v + 9) % 16;
    for (int b = 0; b < 100; b++)
      push_sample(b == 0, 6'd5, 4'(seq_d), sample_memory[2 * SAMPLE_BEATS + b]);
    expected_sample_errors++;
    queue_burst(2, 5, seq_d);
    expected_channel_errors++;
    queue_samples(3, 6, seq_v);
    expect_body(3, 6, 1'b0);
    queue_burst(3, 6, seq_v);

    drain();
    check_counts();
    apb_write(ADDR_CLEAR, 32'h1);
    clear_expected_counts();
    check_counts(" after CLEAR", 1'b0, 40);
  endtask

  task automatic test_si_order();
    int seq_a;
    int seq_b;
    int seq_c;
    cycle_limit = 35000;
    start_up();
    enable();
    seq_a = take_seq();
    seq_b = take_seq();
    seq_c = take_seq();

    // one value short: dropped when the next burst begins, which is then held for the second body
    queue_burst(2, 12, seq_a, BURST_BEATS - 1);
    expected_channel_errors++;
    queue_burst(3, 12, seq_b);
    queue_burst(4, 12, seq_c);
    queue_samples(2, 12, seq_a);
    expect_body(2, 12, 1'b1);
    queue_samples(3, 12, seq_b);
    expect_body(3, 12, 1'b0);
    queue_samples(4, 12, seq_c);
    expect_body(4, 12, 1'b0);
    drain();
    check_counts();
  endtask

  task automatic test_overflow();
    cycle_limit = 30000;
    start_up();
    if (!case_overflow(OVERFLOW_CASE))
      fail("case overflow0 does not saturate");
    enable();
    queue_body(OVERFLOW_CASE, 30);
    queue_body(5, 31);
    queue_body(0, 32);
    wait_results(1);
    settle();
    apb_check(ADDR_STATUS, 32'h7, 1'b0, " (STATUS after the saturating body, next body loading)");
    apb_check(ADDR_OVERFLOW_COUNT, 32'd1, 1'b0, " (OVERFLOW_COUNT after the saturating body)");

    // enable cleared in the middle of the next body: it finishes, and the one after is not taken
    wait_samples(SAMPLE_BEATS + 900);
    apb_write(ADDR_CTRL, 32'h0);
    expected_enable = 1'b0;
    wait_results(2);
    wait_core(2000);
    if (samples_accepted != longint'(2 * SAMPLE_BEATS))
      fail($sformatf("%0d samples accepted after enable was cleared", samples_accepted - longint'(2 * SAMPLE_BEATS)));
    sample_queue.delete();
    void'(carrier_expect.pop_back());
    void'(result_expect.pop_back());
    drain();
    check_counts();
    apb_write(ADDR_CLEAR, 32'h1);
    clear_expected_counts();
    check_counts(" after CLEAR", 1'b0, 40);
  endtask

  task automatic test_apb();
    logic [11:0] read_only [7] = '{ADDR_STATUS, ADDR_BODY_COUNT, ADDR_OVERFLOW_COUNT, ADDR_SMP_ERROR_COUNT,
                                   ADDR_CHV_ERROR_COUNT, ADDR_SI_MISSING_COUNT, ADDR_ID};
    logic [11:0] unmapped [9] = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h3FC, 12'h400, 12'h404, 12'h800, 12'hFFC};
    longint setup_cycle;
    longint done_cycle;
    int after_setup;
    int after_done;
    int beats;
    logic [31:0] count;
    cycle_limit = 100000;
    start_up();

    // reset values
    apb_check(ADDR_CTRL, 32'd0, 1'b0, " (CTRL reset value)");
    apb_check(ADDR_CHAN_COUNT, 32'd48, 1'b0, " (CHAN_COUNT reset value)");
    apb_check(ADDR_CLEAR, 32'd0, 1'b0, " (CLEAR reads 0)");
    apb_check(ADDR_CONFIG, lanes, 1'b0, " (CONFIG)");
    check_counts(" at reset");

    // writable fields only
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_check(ADDR_CTRL, 32'd0, 1'b0, " (CTRL bits above enable)");
    apb_write(ADDR_CHAN_COUNT, 32'hFFFF_FFC5);
    apb_check(ADDR_CHAN_COUNT, 32'd5, 1'b0, " (CHAN_COUNT bits above 5)");
    apb_write(ADDR_CHAN_COUNT, 32'd48);
    apb_check(ADDR_CHAN_COUNT, 32'd48);
    enable();
    apb_check(ADDR_CTRL, 32'd1);
    check_counts(" with enable set", 1'b0, 40);

    // read-only and unmapped addresses
    foreach (read_only[a]) begin
      apb_write(read_only[a], 32'hFFFF_FFFF, 1'b1);
      apb_check(read_only[a], read_only[a] == ADDR_ID ? ID_VALUE : read_only[a] == ADDR_STATUS ? 32'd1 : 32'd0,
                1'b0, " (after a write to a read-only register)");
    end
    apb_write(ADDR_CONFIG, 32'h0, 1'b1);
    apb_check(ADDR_CONFIG, lanes, 1'b0, " (CONFIG after a write)");
    foreach (unmapped[a]) begin
      apb_write(unmapped[a], 32'h0, 1'b1);
      apb_check(unmapped[a], 32'd0, 1'b1, " (unmapped)");
    end
    apb_write(ADDR_CLEAR | 12'h400, 32'h1, 1'b1);
    apb_check(ADDR_CTRL, 32'd1, 1'b0, " (CTRL after writes to unmapped addresses)");
    apb_check(ADDR_CHAN_COUNT, 32'd48, 1'b0, " (CHAN_COUNT after writes to unmapped addresses)");

    // a tag equal to CHAN_COUNT is out of range
    apb_write(ADDR_CHAN_COUNT, 32'd8);
    settle();
    for (int b = 0; b < 10; b++)
      push_sample(1'b1, 6'd8, 4'(b), random48());
    expected_sample_errors = 10;
    drain();
    check_counts(" after first beats tagged CHAN_COUNT");

    // first beats with tags out of range count once a cycle, and a CLEAR lands among them
    beats = 1500;
    for (int b = 0; b < beats; b++)
      push_sample(1'b1, 6'(8 + random_below(56)), 4'(b), random48());
    record_sample_cycles = 1'b1;
    wait_samples(300);
    setup_cycle = cycle;
    apb_write(ADDR_CLEAR, 32'h1);
    done_cycle = cycle;
    drain();
    settle(40);
    apb_read(ADDR_SMP_ERROR_COUNT, count);
    after_setup = 0;
    after_done = 0;
    foreach (sample_accept_cycles[b]) begin
      if (sample_accept_cycles[b] > setup_cycle)
        after_setup++;
      if (sample_accept_cycles[b] > done_cycle + core_cycles_for_apb(20))
        after_done++;
    end
    record_sample_cycles = 1'b0;
    if (sample_accept_cycles.size() != beats)
      fail($sformatf("%0d of %0d mistagged beats accepted", sample_accept_cycles.size(), beats));
    if (int'(count) > after_setup || int'(count) < after_done)
      fail($sformatf("SMP_ERROR_COUNT %0d after a CLEAR among counted beats, expected %0d to %0d",
                     count, after_done, after_setup));

    // CLEAR with bit 0 low changes nothing
    apb_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    settle(40);
    apb_check(ADDR_SMP_ERROR_COUNT, count, 1'b0, " (after CLEAR written with bit 0 low)");
    apb_write(ADDR_CLEAR, 32'h1);
    expected_sample_errors = 0;
    check_counts(" after CLEAR", 1'b0, 40);

    // a count stops at 0xFFFF
    for (int b = 0; b < 65540; b++)
      push_sample(1'b1, 6'd8, 4'(b), random48());
    expected_sample_errors = 65535;
    drain();
    check_counts(" after 65,540 counted beats");
  endtask

  task automatic test_thru();
    cycle_limit = 10000;
    start_up();
    thru_mode = 0;
    wait_core(300);
    thru_mode = 1;
    wait_core(100);
    thru_mode = 2;
    wait_core(50);
    thru_mode = 3;
    wait_core(100);
    thru_mode = 0;
    thru_valid_percent = 80;
    wait_core(50);
    core_reset_assert();
    thru_mode = 1;
    wait_core(5);
    thru_mode = 0;
    core_reset_release(20);
    thru_mode = 1;
    wait_core(3);
    thru_mode = 2;
    wait_core(10);
    thru_mode = 0;
    thru_valid_percent = 50;
    wait_core(300);
  endtask

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "single";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s seed %0d clk_core period %f ns", test_name, seed, period_ns);
    load_cases();
    case (test_name)
      "single": test_single();
      "workload": test_workload();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "idle_reset": test_idle_reset();
      "malformed": test_malformed();
      "si_order": test_si_order();
      "overflow": test_overflow();
      "apb": test_apb();
      "thru": test_thru();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
