`timescale 1ps/1ps
module handshake_harness;

  localparam int WIDTH = 16;
  localparam logic [WIDTH-1:0] TARGET_RESET = 16'hffff;
  localparam int APB_HALF = 4988;
  localparam int APB_PERIOD = 2 * APB_HALF;
  localparam int APPLY_LIMIT = 20;

  // Every clock edge falls on an even picosecond and every pin change on an odd one, so that no pin
  // changes at a clock edge and the order of events is the same in every simulator.
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  int core_phase = 0;
  int core_half = 460;
  int core_period;

  initial begin
    void'($value$plusargs("core_phase=%d", core_phase));
    void'($value$plusargs("core_half=%d", core_half));
    core_phase = core_phase & ~1;
    core_half = core_half & ~1;
    core_period = 2 * core_half;
    #(core_phase);
    forever #(core_half) clk_core = ~clk_core;
  end

  initial forever #(APB_HALF) clk_apb = ~clk_apb;

  // resets as at the top
  logic rst_core;
  logic rst_apb;

  reset_sync core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst        (rst_core),
    .rst_next   (),
    .rst_synced ()
  );

  reset_sync apb_reset (
    .clk       (clk_apb),
    .rst_n     (rst_apb_n),
    .test_mode (1'b0),
    .rst        (rst_apb),
    .rst_next   (),
    .rst_synced ()
  );

  logic             send = 1'b0;
  logic [WIDTH-1:0] source_data = '0;
  logic             taken;
  logic [WIDTH-1:0] target_data;
  logic             target_load;

  cdc_apb_to_core #(
    .WIDTH        (WIDTH),
    .TARGET_RESET (TARGET_RESET)
  ) dut (
    .clk_apb        (clk_apb),
    .rst_apb        (rst_apb),
    .send           (send),
    .source_data    (source_data),
    .taken          (taken),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
`ifndef NO_SOURCE_RESET
    .source_reset_n (rst_apb_n),
`endif
    .target_data    (target_data),
    .target_load    (target_load)
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL %0t: %s", $time, message);
  endtask

  // source register
  // Every transfer carries a word of its own: a write takes the next number, and so does each fall of
  // the APB pin for the reset value that the register takes.
  int last_word = 1;
  int reset_value = 1;
  int write_value = 0;

  always @(posedge clk_apb) begin
    if (rst_apb === 1'b1) begin
      source_data <= WIDTH'(reset_value);
    end else if (send) begin
      source_data <= WIDTH'(write_value);
    end
  end

  // word bookkeeping
  longint taken_at [int];
  int load_count [int];
  int load_epoch [int];
  bit removable [int];
  int core_epoch = 0;
  int last_loaded = 0;
  int words_lost = 0;

  // Checks start once a domain has been in reset, since a two-state start can show it out of reset
  // before its synchronizer has seen the pin.
  logic apb_reset_seen = 1'b0;

  always @(posedge clk_apb) begin
    if (rst_apb === 1'b1) apb_reset_seen = 1'b1;
    if (rst_apb === 1'b0 && apb_reset_seen) begin
      if ($isunknown(taken)) fail("taken unknown out of the APB reset");
      if (taken === 1'b1) begin
        $display("TAKEN %0t %0d", $time, source_data);
        if (taken_at.exists(int'(source_data))) fail($sformatf("word %0d taken twice", source_data));
        taken_at[int'(source_data)] = $time;
        load_count[int'(source_data)] = 0;
        removable[int'(source_data)] = rst_apb_n !== 1'b1;
      end
    end
  end

  // A word taken but not yet loaded when the APB pin falls can be lost, because the APB reset that
  // follows drops the request. It is then loaded at most once.
  always @(negedge rst_apb_n) begin
    foreach (taken_at[word]) begin
      if (load_count[word] == 0) removable[word] = 1'b1;
    end
  end

  // core side checks
  // pin_seen[2] is the APB pin at the core edge three before this one. A load seen at this edge was
  // launched at the previous one, and it may be only when the pin had passed both synchronizer stages.
  logic [2:0]       pin_seen = '0;
  logic             core_was_running = 1'b0;
  logic             core_was_reset = 1'b0;
  logic [WIDTH-1:0] previous_data;
  int               word;

  always @(posedge clk_core) begin
    if (rst_core === 1'b1 && !core_was_reset) core_epoch++;

    if (rst_core === 1'b0 && core_epoch > 0) begin
      if ($isunknown(target_load)) fail("target_load unknown out of the core reset");
      if ($isunknown(target_data)) fail($sformatf("target_data %h unknown out of the core reset", target_data));

      if (core_was_reset && (target_data !== TARGET_RESET || target_load !== 1'b0)) begin
        fail($sformatf("core copy %h, load %b in the first cycle after a core reset", target_data, target_load));
      end

      if (target_load === 1'b1) begin
        word = int'(target_data);
        $display("LOAD %0t %0d", $time, word);
        if (pin_seen[2] !== 1'b1) fail($sformatf("word %0d loaded while the APB reset pin is low or not yet seen released", word));
        if (!taken_at.exists(word)) begin
          fail($sformatf("word %h loaded but never sent", target_data));
        end else begin
          if (load_count[word] > 0 && load_epoch[word] == core_epoch) fail($sformatf("word %0d loaded twice for one send", word));
          else if (word < last_loaded) fail($sformatf("word %0d loaded after word %0d", word, last_loaded));
          load_count[word]++;
          load_epoch[word] = core_epoch;
          last_loaded = word;
        end
      end else if (core_was_running && !core_was_reset && target_data !== previous_data) begin
        fail($sformatf("core copy changed from %h to %h without a load", previous_data, target_data));
      end
    end

    core_was_running = rst_core === 1'b0 && core_epoch > 0;
    core_was_reset = rst_core === 1'b1;
    previous_data = target_data;
    pin_seen = {pin_seen[1:0], rst_apb_n};
  end

  // transfer phase at the fall of a reset pin, read from the crossing's own handshake for coverage only
  string phase_names [5] = '{"idle", "request not seen", "acknowledge raised", "request falling", "acknowledge falling"};
  int phase_hits [5] = '{0, 0, 0, 0, 0};
  int core_phase_hits [5] = '{0, 0, 0, 0, 0};

  function automatic int transfer_phase();
    if (dut.request === 1'b1 && dut.acknowledge !== 1'b1) return 1;
    if (dut.request === 1'b1) return 2;
    if (dut.acknowledge === 1'b1) return 3;
    if (dut.acknowledge_synced === 1'b1) return 4;
    return 0;
  endfunction

  // stimulus
  bit [31:0] random_state = 1;

  function automatic int draw(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  task automatic odd_time();
    if ($time % 2 == 0) #1;
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge clk_apb);
  endtask

  task automatic write_word(output int written);
    @(negedge clk_apb);
    while (rst_apb_n !== 1'b1 || rst_apb !== 1'b0) @(negedge clk_apb);
    last_word++;
    written = last_word;
    write_value = last_word;
    send = 1'b1;
    @(negedge clk_apb);
    send = 1'b0;
  endtask

  task automatic expect_applied(input int value, input int limit, input string what);
    int cycles = 0;
    while (target_data !== WIDTH'(value) && cycles < limit) begin
      @(negedge clk_apb);
      cycles++;
    end
    if (target_data !== WIDTH'(value)) begin
      fail($sformatf("%s: core holds %h, not word %0d, %0d clk_apb cycles on", what, target_data, value, limit));
    end
  endtask

  task automatic wait_both_running();
    while (rst_core_n !== 1'b1 || rst_apb_n !== 1'b1 || rst_core !== 1'b0 || rst_apb !== 1'b0) @(negedge clk_apb);
  endtask

  // a fresh write must get through, so the APB side is not stuck
  task automatic settle(input string what);
    int written;
    wait_both_running();
    write_word(written);
    expect_applied(written, APPLY_LIMIT, what);
    apb_cycles(4);
  endtask

  // the APB side sends its reset values once both domains run
  task automatic expect_reset_values(input string what);
    wait_both_running();
    expect_applied(int'(source_data), APPLY_LIMIT, what);
  endtask

  task automatic core_pulse(input int cycles);
    odd_time();
    $display("PIN %0t rst_core_n low for %0d cycles", $time, cycles);
    rst_core_n = 1'b0;
    #(cycles * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_pulse(input int cycles);
    odd_time();
    $display("PIN %0t rst_apb_n low for %0d cycles", $time, cycles);
    last_word++;
    reset_value = last_word;
    rst_apb_n = 1'b0;
    #(cycles * APB_PERIOD);
    rst_apb_n = 1'b1;
  endtask

  // power-up with both pins low from the start, flops unknown
  string order;
  time core_left_reset = 0;
  time apb_took_reset = 0;

  // a pin's reset reaches the flops at the third rising edge, whatever the synchronizer held before
  initial begin
    repeat (3) @(posedge clk_core);
    wait (rst_core === 1'b1);
    wait (rst_core === 1'b0);
    core_left_reset = $time;
  end

  initial begin
    repeat (3) @(posedge clk_apb);
    while (rst_apb !== 1'b1) @(posedge clk_apb);
    apb_took_reset = $time;
  end

  task automatic power_up();
    case (order)
      "apb_first": begin
        #(4 * APB_PERIOD + 1);
        rst_apb_n = 1'b1;
        #(30 * core_period);
        rst_core_n = 1'b1;
      end
      "core_first": begin
        #(4 * core_period + 1);
        rst_core_n = 1'b1;
        #(4 * APB_PERIOD);
        rst_apb_n = 1'b1;
      end
      "together": begin
        #(4 * APB_PERIOD + 1);
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
      end
      default: fail({"unknown reset order ", order});
    endcase
    wait_both_running();
    if (order == "core_first" && core_left_reset >= apb_took_reset) begin
      fail($sformatf("the core left reset at %0t, not before the APB flops took reset at %0t", core_left_reset, apb_took_reset));
    end
    $display("ORDER %s core out of reset %0t, APB flops reset %0t", order, core_left_reset, apb_took_reset);
    expect_reset_values({"power-up ", order});
    settle({"power-up ", order});
  endtask

  // core reset alone, idle and during a transfer
  task automatic core_resets();
    int written;
    for (int cycles = 2; cycles <= 5; cycles++) begin
      apb_cycles(1 + cycles);
      #(draw(APB_PERIOD));
      core_pulse(cycles);
      settle("core reset, idle");
    end
    for (int offset = 1; offset < 9 * APB_PERIOD; offset += 2 * 397) begin
      write_word(written);
      #(offset);
      odd_time();
      core_phase_hits[transfer_phase()]++;
      core_pulse(2 + draw(4));
      settle("core reset in a transfer");
    end
  endtask

  // shortest APB reset, its fall swept across one transfer from the write on
  int sweep_step = 106;

  task automatic apb_resets();
    int written;
    for (int offset = 1; offset < 10 * APB_PERIOD; offset += 2 * (sweep_step / 2)) begin
      write_word(written);
      #(offset);
      odd_time();
      phase_hits[transfer_phase()]++;
      apb_pulse(2);
      expect_reset_values("apb reset");
      settle("apb reset");
    end
  endtask

  // overlapping resets and writes at random times
  task automatic mixed(input int rounds);
    int written;
    for (int round = 0; round < rounds; round++) begin
      fork
        begin
          repeat (1 + draw(3)) begin
            write_word(written);
            apb_cycles(draw(8));
          end
        end
        begin
          #(draw(8 * APB_PERIOD));
          if (draw(2)) core_pulse(2 + draw(5));
        end
        begin
          #(draw(8 * APB_PERIOD));
          if (draw(2)) apb_pulse(2 + draw(3));
        end
      join
      settle("mixed");
    end
  endtask

  // +test=all, or power_up alone, or power_up followed by core_resets, apb_resets or mixed
  string test;
  int rounds = 200;
  int seed = 1;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "apb_first";
    if (!$value$plusargs("test=%s", test)) test = "all";
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("rounds=%d", rounds));
    if ($value$plusargs("seed=%d", seed)) random_state = seed;
    if (!(test inside {"all", "power_up", "core_resets", "apb_resets", "mixed"})) fail({"unknown test ", test});

    power_up();
    if (test inside {"all", "core_resets"}) core_resets();
    if (test inside {"all", "apb_resets"}) apb_resets();
    if (test inside {"all", "mixed"}) mixed(rounds);

    foreach (taken_at[sent]) begin
      if (load_count[sent] == 0 && !removable[sent]) fail($sformatf("word %0d taken at %0t never loaded", sent, taken_at[sent]));
      if (load_count[sent] == 0 && removable[sent]) words_lost++;
    end
    if (test inside {"all", "core_resets"}) begin
      for (int phase = 0; phase < 5; phase++) begin
        $display("PHASE core reset, %s %0d", phase_names[phase], core_phase_hits[phase]);
        if (core_phase_hits[phase] < 2) fail($sformatf("core reset started in phase %s only %0d times", phase_names[phase], core_phase_hits[phase]));
      end
    end
    if (test inside {"all", "apb_resets"}) begin
      for (int phase = 0; phase < 5; phase++) begin
        $display("PHASE APB reset, %s %0d", phase_names[phase], phase_hits[phase]);
        if (phase_hits[phase] < 3) fail($sformatf("APB reset started in phase %s only %0d times", phase_names[phase], phase_hits[phase]));
      end
    end
    $display("%0d words sent, %0d lost to an APB reset, %0d core resets", taken_at.num(), words_lost, core_epoch);
    if (failures == 0) $display("PASS handshake");
    else $error("%0d failures", failures);
    $finish;
  end

endmodule
