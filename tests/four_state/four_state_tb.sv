`timescale 1ns/1ps

module four_state_tb;

  localparam int SAMPLE_BEATS = 1890;
  localparam int BURST_BEATS = 36;
  localparam int CARRIER_BEATS = 1872;
  // in the apb_first order the core reset ends after the APB domain's reset has acted, because a core
  // that leaves reset first samples the APB side's request before it is known
  localparam int CORE_RESET_CYCLES = 48;
  localparam int CORE_FIRST_CYCLES = 4;
  localparam realtime CORE_HALF = 0.45929ns;
  localparam realtime APB_HALF = 5ns;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  // idle inputs, scan off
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
  logic car_ready = 1'b1;
  wire [5:0] car_chan;
  wire [11:0] car_index;
  wire [63:0] car_data;
  wire si_valid;
  logic si_ready = 1'b1;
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

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(APB_HALF) clk_apb = ~clk_apb;

  logic core_watched = 1'b0;
  logic apb_watched = 1'b0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int unknowns = 0;
  int carriers = 0;
  int results = 0;

  int unknown_cycles [string];
  int last_unknown [string];

  task automatic watch(string name, logic unknown, string domain, int cycle);
    if (unknown) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $display("UNKNOWN %s from %s cycle %0d after reset", name, domain, cycle);
      end
      unknown_cycles[name]++;
      last_unknown[name] = cycle;
      unknowns++;
    end
  endtask

  // every output but the data buses car_data, si_word, si_margin, apb_prdata, thru_out_data and scan_out
  always @(negedge clk_core) begin
    if (core_watched) begin
      core_cycles++;
      watch("smp_ready", $isunknown(smp_ready), "core", core_cycles);
      watch("chv_ready", $isunknown(chv_ready), "core", core_cycles);
      watch("car_valid", $isunknown(car_valid), "core", core_cycles);
      watch("car_chan", $isunknown(car_chan), "core", core_cycles);
      watch("car_index", $isunknown(car_index), "core", core_cycles);
      watch("si_valid", $isunknown(si_valid), "core", core_cycles);
      watch("si_chan", $isunknown(si_chan), "core", core_cycles);
      watch("si_overflow", $isunknown(si_overflow), "core", core_cycles);
      watch("thru_out_valid", $isunknown(thru_out_valid), "core", core_cycles);
      if (car_valid === 1'b1) carriers++;
      if (si_valid === 1'b1) results++;
    end
  end

  always @(negedge clk_apb) begin
    if (apb_watched) begin
      apb_cycles++;
      watch("apb_pready", $isunknown(apb_pready), "APB", apb_cycles);
      watch("apb_pslverr", $isunknown(apb_pslverr), "APB", apb_cycles);
    end
  end

  // reset order: apb_first, together for one chip reset released in a single instant, or core_first
  // in core_first the core leaves reset near 5 ns, two clk_apb cycles before the APB domain's flops take
  // their reset at the third rising clk_apb edge (25 ns)
  string resets;
  int apb_reset_cycles;

  initial begin
    if (!$value$plusargs("resets=%s", resets)) resets = "apb_first";
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles)) apb_reset_cycles = 4;
    case (resets)
      "apb_first": begin
        fork
          begin
            repeat (CORE_RESET_CYCLES) @(negedge clk_core);
            rst_core_n = 1'b1;
          end
          begin
            repeat (apb_reset_cycles) @(negedge clk_apb);
            rst_apb_n = 1'b1;
          end
        join
      end
      "together": begin
        repeat (apb_reset_cycles) @(negedge clk_apb);
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
      end
      "core_first": begin
        repeat (CORE_FIRST_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (apb_reset_cycles) @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
      default: begin
        $error("unknown reset order %s", resets);
        $finish;
      end
    endcase
  end

  // each domain watched from the first edge of its clock after release
  initial begin
    wait (rst_core_n === 1'b1);
    @(posedge clk_core);
    core_watched = 1'b1;
  end

  initial begin
    wait (rst_apb_n === 1'b1);
    @(posedge clk_apb);
    apb_watched = 1'b1;
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge clk_apb);
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // a beat offered at a falling edge is taken at the next rising edge when ready is high
  task automatic send_samples(string name);
    logic [47:0] samples [SAMPLE_BEATS];
    int beat = 0;
    $readmemh({name, ".smp"}, samples);
    while (beat < SAMPLE_BEATS) begin
      @(negedge clk_core);
      if (smp_valid && smp_ready === 1'b1) beat++;
      smp_valid = beat < SAMPLE_BEATS;
      smp_first = beat == 0;
      smp_data = beat < SAMPLE_BEATS ? samples[beat] : '0;
    end
  endtask

  task automatic send_burst(string name);
    logic [31:0] values [BURST_BEATS];
    int beat = 0;
    $readmemh({name, ".chv"}, values);
    while (beat < BURST_BEATS) begin
      @(negedge clk_core);
      if (chv_valid && chv_ready === 1'b1) beat++;
      chv_valid = beat < BURST_BEATS;
      chv_first = beat == 0;
      chv_data = beat < BURST_BEATS ? values[beat] : '0;
    end
  endtask

  // loading, 3 x 3780 / L + 4,100 cycles for a body with L at least 2, and the unload
  localparam int WATCHDOG_CYCLES = 2 * SAMPLE_BEATS + 3 * 3780 / 2 + 4100 + 2 * CARRIER_BEATS;

  string body;
  int idle_cycles;
  logic timed_out = 1'b0;

  initial begin
    if (!$value$plusargs("body=%s", body)) body = "tests/cases/body0";
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 2000;
    wait (core_watched && apb_watched);

    repeat (idle_cycles) @(negedge clk_core);

    // the body's load, passes and unload under a watchdog, since an unknown ready can stall them
    if (body != "none") begin
      fork
        begin
          apb_write(12'h000, 32'h1);
          repeat (40) @(negedge clk_apb);
          fork
            send_samples(body);
            send_burst(body);
          join
          while (results == 0) @(negedge clk_core);
          repeat (16) @(negedge clk_core);
        end
        begin
          repeat (WATCHDOG_CYCLES) @(negedge clk_core);
          timed_out = 1'b1;
        end
      join_any
      disable fork;
    end

    $display("FIGURE four_state_core_cycles %0d", core_cycles);
    $display("FIGURE four_state_apb_cycles %0d", apb_cycles);
    $display("FIGURE four_state_carrier_beats %0d", carriers);
    $display("FIGURE four_state_si_results %0d", results);
    foreach (unknown_cycles[name]) begin
      $display("FIGURE four_state_unknown_%s %0d cycles, the last in cycle %0d", name, unknown_cycles[name], last_unknown[name]);
    end
    $display("FIGURE four_state_unknown_total %0d", unknowns);
    if (timed_out) begin
      $error("the body did not finish within %0d cycles", WATCHDOG_CYCLES);
    end
    if (body != "none" && (carriers != CARRIER_BEATS || results != 1)) begin
      $error("the body gave %0d carrier beats and %0d results, not %0d and 1", carriers, results, CARRIER_BEATS);
    end
    if (unknowns != 0) begin
      $error("control outputs were unknown %0d times after reset", unknowns);
    end
    if (unknowns == 0 && !timed_out && (body == "none" || (carriers == CARRIER_BEATS && results == 1))) begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
