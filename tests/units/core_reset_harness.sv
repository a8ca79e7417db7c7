`timescale 1ps/1fs
module core_reset_harness;

  localparam int WIDTH = 84;
  localparam int QUIET_CYCLES = 64;
  localparam realtime CORE_HALF = 459.29;
  localparam realtime APB_HALF = 5000.0;
  localparam int FRESH_LIMIT = 40;
  localparam int NEXT_LIMIT = 20;

  // clocks
  // The core clock starts 5 fs off the picosecond grid and the APB clock on it, so that no core edge meets
  // an APB edge and the order of events is the same in every simulator.
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  int   core_offset = 0;

  initial begin
    void'($value$plusargs("core_offset=%d", core_offset));
    #(realtime'(core_offset) + 0.005);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial forever #(APB_HALF) clk_apb = ~clk_apb;

  // crossing under test
  // The synchronized resets are driven straight, so that a core reset can be as short as one cycle.
  logic             rst_core = 1'b1;
  logic             rst_apb = 1'b1;
  logic [WIDTH-1:0] source_data = '0;
  logic [WIDTH-1:0] target_data;
  logic             target_valid;
  logic             target_load;

  cdc_core_to_apb #(
    .WIDTH        (WIDTH),
    .QUIET_CYCLES (QUIET_CYCLES)
  ) dut (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .source_data  (source_data),
    .clk_apb      (clk_apb),
    .rst_apb      (rst_apb),
    .scan_en      (1'b0),
    .target_data  (target_data),
    .target_valid (target_valid),
    .target_load  (target_load)
  );

  // random numbers
  bit [31:0] stimulus_state = 32'h1;
  bit [31:0] data_state = 32'h9e3779b9;

  function automatic int draw(input int range);
    stimulus_state ^= stimulus_state << 13;
    stimulus_state ^= stimulus_state >> 17;
    stimulus_state ^= stimulus_state << 5;
    return int'(stimulus_state % range);
  endfunction

  function automatic bit [31:0] data_draw();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 17;
    data_state ^= data_state << 5;
    return data_state;
  endfunction

  // A fresh random word is offered at every core edge, so that any load of held outside a transfer start
  // changes it.
  always @(negedge clk_core) source_data <= WIDTH'({data_draw(), data_draw(), data_draw()});

  // failures, by kind and by the phase of the trial in which they came
  localparam int PHASES = 8;
  localparam int KINDS = 4;
  string phase_names [PHASES] = '{"request rising", "request seen", "capture cycle", "acknowledge raised",
                                  "acknowledge seen", "request falling", "acknowledge falling", "idle"};
  string kind_names [KINDS] = '{"held", "capture", "recovery", "handshake"};
  localparam int HELD = 0;
  localparam int CAPTURE = 1;
  localparam int RECOVERY = 2;
  localparam int HANDSHAKE = 3;

  int failures = 0;
  int kind_failures [KINDS] = '{0, 0, 0, 0};
  bit [KINDS-1:0] trial_kinds = '0;

  task automatic fail(input int kind, input string message);
    failures++;
    kind_failures[kind]++;
    trial_kinds[kind] = 1'b1;
    if (failures <= 30) $display("FAIL %0t: %s: %s", $time, kind_names[kind], message);
  endtask

  // mirrors of the two synchronizers, for the phase only
  // sync_2ff samples in reset in its first stage and resets its second, and the mirrors do the same.
  logic apb_meta = 1'b0;
  logic apb_seen = 1'b0;
  logic core_meta = 1'b0;
  logic core_seen = 1'b0;

  int captures = 0;

  // apb edge
  int               apb_edges = 0;
  realtime          apb_edge_time = 0;
  logic [WIDTH-1:0] held_at_apb_edge;

  always @(posedge clk_apb) begin
    apb_edges++;
    apb_edge_time = $realtime;
    held_at_apb_edge = dut.held;
    apb_seen = rst_apb === 1'b1 ? 1'b0 : apb_meta;
    apb_meta = dut.request;
  end

  // core edge, values before the edge
  int               core_edges = 0;
  realtime          core_edge_time = 0;
  logic [WIDTH-1:0] offered;
  logic             request_before;
  logic             handshake_busy;
  logic             reset_at_edge = 1'b1;
  int               cycles_since_reset = 0;
  int               resets = 0;
  realtime          reset_start_time = 0;
  realtime          reset_end_time = 0;
  int               apb_edges_at_reset_start = 0;
  int               apb_edges_at_reset_end = 0;
  int               captures_at_reset_start = 0;
  logic [WIDTH-1:0] held_at_reset;
  logic [4:0]       state_at_reset;

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_time = $realtime;
    offered = source_data;
    request_before = dut.request;
    handshake_busy = apb_meta | apb_seen | dut.acknowledge;
    reset_at_edge = rst_core;
    if (rst_core === 1'b1) begin
      if (cycles_since_reset > 0 || resets == 0) begin
        resets++;
        reset_start_time = $realtime;
        apb_edges_at_reset_start = apb_edges;
        captures_at_reset_start = captures;
        held_at_reset = dut.held;
        state_at_reset = {dut.request, apb_meta, apb_seen, dut.acknowledge, core_seen};
      end
      reset_end_time = $realtime;
      apb_edges_at_reset_end = apb_edges;
      cycles_since_reset = 0;
    end else begin
      cycles_since_reset++;
    end
    core_seen = rst_core === 1'b1 ? 1'b0 : core_meta;
    core_meta = dut.acknowledge;
  end

  // transfers, seen after the core edge
  int               transfers = 0;
  realtime          rise_time = 0;
  logic [WIDTH-1:0] rise_word;
  int               resets_at_rise = 0;
  bit               transfer_captured = 1'b0;
  bit               changed_since_rise = 1'b0;
  realtime          first_change_since_rise = 0;
  logic [WIDTH-1:0] held_before;
  logic             request_after;
  // checks start a few edges into the power-up reset, once the flops have left their random start
  bit               core_started = 1'b0;

  always @(negedge clk_core) begin
    // A load in a core reset is allowed while the APB side is idle, because nothing samples held then.
    // The crossing does load at the first edge of a reset that meets a transfer start.
    if (core_started && dut.held !== held_before) begin
      if (!changed_since_rise && core_edge_time > rise_time) begin
        changed_since_rise = 1'b1;
        first_change_since_rise = core_edge_time;
      end
      if (reset_at_edge === 1'b0 && cycles_since_reset <= QUIET_CYCLES) begin
        fail(HELD, $sformatf("held changed %0d core cycles after a core reset", cycles_since_reset));
      end
      if (request_before !== 1'b0) fail(HELD, "held changed while the request was high");
      if (handshake_busy !== 1'b0) fail(HELD, $sformatf("held changed while the APB side still saw the request or held its acknowledge%s", reset_at_edge === 1'b1 ? ", in a core reset" : ""));
      if (dut.held !== offered) fail(HELD, $sformatf("held took %h, which was not the word offered at that edge", dut.held));
    end

    if (core_started && dut.request === 1'b1 && request_after !== 1'b1) begin
      if (transfers > 0 && !transfer_captured && resets_at_rise == resets) begin
        fail(HANDSHAKE, $sformatf("transfer requested at %0t was never captured and no core reset came", rise_time));
      end
      if (handshake_busy !== 1'b0) fail(HANDSHAKE, "request raised while the APB side still saw the last one");
      transfers++;
      rise_time = core_edge_time;
      rise_word = dut.held;
      resets_at_rise = resets;
      transfer_captured = 1'b0;
      changed_since_rise = 1'b0;
    end

    if (core_started && resets > 0 && cycles_since_reset > 0 && cycles_since_reset <= QUIET_CYCLES && dut.request !== 1'b0) begin
      fail(RECOVERY, $sformatf("request high %0d core cycles after a core reset", cycles_since_reset));
    end

    held_before = dut.held;
    request_after = dut.request;
    if (core_edges >= 4 && rst_core === 1'b1) core_started = 1'b1;
  end

  // captures, seen after the APB edge
  int               fresh_captures = 0;
  int               first_capture_edge = 0;
  logic [WIDTH-1:0] fresh_word;
  logic [WIDTH-1:0] shadow_before;
  logic             acknowledge_before = 1'b0;
  bit               shadow_known = 1'b0;

  always @(negedge clk_apb) begin
    if (rst_apb === 1'b0 && core_started) begin
      if (target_load === 1'b1) begin
        captures++;
        if (captures == captures_at_reset_start + 1) first_capture_edge = apb_edges;
        if (target_valid !== 1'b1) fail(CAPTURE, "word loaded without target_valid");
        if (transfers == 0) begin
          fail(CAPTURE, $sformatf("word %h captured before any transfer", target_data));
        end else begin
          if (transfer_captured) fail(CAPTURE, $sformatf("transfer requested at %0t captured twice", rise_time));
          if (held_at_apb_edge !== rise_word || (changed_since_rise && first_change_since_rise < apb_edge_time)) begin
            fail(CAPTURE, $sformatf("held changed at %0t, after the request at %0t and before the capture at %0t, so the captured word can be a mix", first_change_since_rise, rise_time, apb_edge_time));
          end
          if (target_data !== rise_word) begin
            fail(CAPTURE, $sformatf("captured %h, but the transfer requested at %0t offered %h", target_data, rise_time, rise_word));
          end
          transfer_captured = 1'b1;
          if (rise_time > reset_end_time) begin
            if (fresh_captures > 0 && target_data === fresh_word) fail(RECOVERY, "the second transfer after a core reset brought the same word");
            if (target_data === held_at_reset) fail(RECOVERY, "a fresh word after a core reset equals the word held at the reset");
            fresh_captures++;
            fresh_word = target_data;
          end
        end
      end else if (target_load !== 1'b0) begin
        fail(CAPTURE, "target_load unknown");
      end else if (shadow_known && target_data !== shadow_before) begin
        fail(CAPTURE, $sformatf("target_data changed from %h to %h without target_load", shadow_before, target_data));
      end
      if (shadow_known && target_valid !== 1'b1) fail(CAPTURE, "target_valid fell without an APB reset");

      if (acknowledge_before === 1'b1 && dut.acknowledge === 1'b0 && changed_since_rise && first_change_since_rise < apb_edge_time) begin
        fail(HELD, $sformatf("held changed at %0t, after the request at %0t and before the acknowledge fell at %0t", first_change_since_rise, rise_time, apb_edge_time));
      end
    end
    shadow_before = target_data;
    shadow_known = target_valid === 1'b1;
    acknowledge_before = dut.acknowledge;
  end

  // phase from the handshake state at a core edge
  function automatic int state_phase(input logic [4:0] state);
    logic request, meta, seen, acknowledge, acknowledge_seen;
    {request, meta, seen, acknowledge, acknowledge_seen} = state;
    if (request === 1'b1) begin
      if (!meta && !seen) return 0;
      if (!acknowledge) return 1;
      if (!acknowledge_seen) return 3;
      return 4;
    end
    if ((meta || seen) && !acknowledge) return 1;
    if (acknowledge) return 5;
    if (acknowledge_seen) return 6;
    return 7;
  endfunction

  // The capture cycle is the APB cycle that ends with the capture edge, known once that edge has passed.
  function automatic int reset_phase();
    if (captures > captures_at_reset_start && first_capture_edge == apb_edges_at_reset_start + 1) return 2;
    return state_phase(state_at_reset);
  endfunction

  // stimulus
  // Stimulus waits one picosecond past the falling edge, so that the monitors have run first.
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge clk_core);
      #1;
    end
  endtask

  task automatic apb_cycle();
    @(negedge clk_apb);
    #1;
  endtask

  task automatic wait_for_request(input string what);
    int start = apb_edges;
    int count = transfers;
    while (transfers == count && apb_edges - start <= FRESH_LIMIT) core_cycles(1);
    if (transfers == count) fail(HANDSHAKE, {"no transfer started ", what});
  endtask

  task automatic core_reset(input int cycles);
    rst_core = 1'b1;
    core_cycles(cycles);
    rst_core = 1'b0;
  endtask

  // The first fresh word must arrive within FRESH_LIMIT APB cycles of the reset end, and the next one
  // within NEXT_LIMIT after it, so that the handshake is known to run again.
  task automatic recover(input string what);
    int first_edge;
    fresh_captures = 0;
    while (fresh_captures == 0 && apb_edges - apb_edges_at_reset_end <= FRESH_LIMIT) apb_cycle();
    if (fresh_captures == 0) begin
      fail(RECOVERY, $sformatf("%s: no fresh word within %0d clk_apb cycles of the reset end", what, FRESH_LIMIT));
      return;
    end
    first_edge = apb_edges;
    while (fresh_captures == 1 && apb_edges - first_edge <= NEXT_LIMIT) apb_cycle();
    if (fresh_captures < 2) fail(RECOVERY, $sformatf("%s: no second word within %0d clk_apb cycles of the first", what, NEXT_LIMIT));
  endtask

  // coverage and caught failures by reset length and phase
  localparam int LENGTHS = 7;
  int lengths [LENGTHS] = '{1, 2, 3, 5, 13, 64, 200};
  int phase_hits [LENGTHS][PHASES];
  int phase_caught [LENGTHS][PHASES][KINDS];

  localparam int LEAST_HITS = 3;

  task automatic record(input int length_index);
    int phase = reset_phase();
    phase_hits[length_index][phase]++;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (trial_kinds[kind]) phase_caught[length_index][phase][kind]++;
    end
  endtask

  task automatic trial(input int length_index, input int delay);
    wait_for_request("before a trial");
    core_cycles(delay - 1);
    trial_kinds = '0;
    core_reset(lengths[length_index]);
    recover($sformatf("reset of %0d cycles %0d cycles after a request", lengths[length_index], delay));
    record(length_index);
  endtask

  // The reset is raised once the handshake is in the wanted state, for the phases that last about one
  // core cycle and so are easily missed by the sweep. A capture cycle is aimed at through its request.
  task automatic aimed_trial(input int length_index, input int wanted);
    int aim = wanted == 2 ? 1 : wanted;
    wait_for_request("before an aimed trial");
    for (int step = 0; step < 2 * period; step++) begin
      if (state_phase({dut.request, apb_meta, apb_seen, dut.acknowledge, core_seen}) == aim) break;
      core_cycles(1);
    end
    trial_kinds = '0;
    core_reset(lengths[length_index]);
    recover($sformatf("reset of %0d cycles aimed at %s", lengths[length_index], phase_names[wanted]));
    record(length_index);
  endtask

  int seed = 1;
  int period = 0;
  int passes = 4;
  int aimed_trials = 0;

  initial begin
    void'($value$plusargs("passes=%d", passes));
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus_state = seed;
      data_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    end
    $display("SETUP seed %0d, clk_core %0.3f ps from %0d ps, clk_apb %0.1f ps", seed, 2 * CORE_HALF, core_offset, 2 * APB_HALF);

    // power-up
    repeat (4) apb_cycle();
    rst_apb = 1'b0;
    core_cycles(1);
    rst_core = 1'b0;
    recover("power-up");

    // the longest transfer sets the sweep
    for (int i = 0; i < 4; i++) begin
      int start;
      wait_for_request("to measure the transfer");
      start = core_edges;
      wait_for_request("to measure the transfer");
      if (core_edges - start > period) period = core_edges - start;
    end
    $display("PERIOD %0d core cycles from one request to the next", period);

    // every delay from the request over a whole transfer, for every length, several times over so that
    // the short phases meet the APB clock at different points
    for (int index = 0; index < LENGTHS; index++) begin
      for (int pass = 0; pass < passes; pass++) begin
        for (int delay = 1; delay <= period + 2; delay++) begin
          trial(index, delay);
          if (draw(4) == 0) wait_for_request("between trials");
        end
      end
    end

    for (int index = 0; index < LENGTHS; index++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int attempt = 0; attempt < 50 && phase_hits[index][phase] < LEAST_HITS; attempt++) begin
          aimed_trial(index, phase);
          aimed_trials++;
        end
      end
    end
    $display("AIMED %0d trials", aimed_trials);

    // a second reset inside the quiet time of the first
    for (int round = 0; round < 40; round++) begin
      wait_for_request("before a double reset");
      core_cycles(draw(period));
      core_reset(1 + draw(6));
      core_cycles(1 + draw(QUIET_CYCLES));
      core_reset(1 + draw(6));
      recover("second reset in the quiet time");
    end

    for (int index = 0; index < LENGTHS; index++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        string caught;
        caught = "";
        for (int kind = 0; kind < KINDS; kind++) begin
          if (phase_caught[index][phase][kind] > 0) caught = {caught, $sformatf(" %s %0d", kind_names[kind], phase_caught[index][phase][kind])};
        end
        $display("PHASE length %0d, %s: %0d resets%s", lengths[index], phase_names[phase], phase_hits[index][phase],
                 caught == "" ? "" : {", failing:", caught});
        if (phase_hits[index][phase] < LEAST_HITS) begin
          failures++;
          $display("FAIL coverage: %0d resets of %0d cycles in phase %s, fewer than %0d", phase_hits[index][phase], lengths[index], phase_names[phase], LEAST_HITS);
        end
      end
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("KIND %s %0d", kind_names[kind], kind_failures[kind]);
    end
    $display("%0d transfers, %0d captures, %0d core resets", transfers, captures, resets);
    if (failures == 0) $display("PASS core_reset");
    else $display("FAIL core_reset: %0d failures", failures);
    $finish;
  end

  // watchdog
  initial begin
    #(realtime'(20_000_000_000));
    $display("FAIL core_reset: time-out");
    $finish;
  end

endmodule
