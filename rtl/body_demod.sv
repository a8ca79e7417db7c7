module body_demod #(
  parameter int LANES = 2,
  parameter int UNLOAD_LATENCY = 3
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         thru_in_valid,
  input  logic [287:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [287:0] thru_out_data,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [5:0]   smp_chan,
  input  logic [3:0]   smp_seq,
  input  logic [47:0]  smp_data,

  input  logic         chv_valid,
  output logic         chv_ready,
  input  logic         chv_first,
  input  logic [5:0]   chv_chan,
  input  logic [3:0]   chv_seq,
  input  logic [31:0]  chv_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         car_valid,
  input  logic         car_ready,
  output logic [5:0]   car_chan,
  output logic [11:0]  car_index,
  output logic [63:0]  car_data,

  output logic         si_valid,
  input  logic         si_ready,
  output logic [5:0]   si_chan,
  output logic [5:0]   si_word,
  output logic [15:0]  si_margin,
  output logic         si_overflow
);

  // driven by the chains after stitching
  assign scan_out = '0;

  // resets
  logic rst_core;
  logic rst_apb;
  logic rst_apb_next;
  logic rst_apb_synced;

  reset_sync core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst        (rst_core),
    .rst_next   (),
    .rst_synced ()
  );

  reset_sync apb_reset (
    .clk       (clk_apb),
    .rst_n     (rst_apb_n),
    .test_mode (test_mode),
    .rst        (rst_apb),
    .rst_next   (rst_apb_next),
    .rst_synced (rst_apb_synced)
  );

  // through bus
  thru_pipe #(
    .WIDTH (288)
  ) thru (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .in_valid  (thru_in_valid),
    .in_data   (thru_in_data),
    .out_valid (thru_out_valid),
    .out_data  (thru_out_data)
  );

  // core copies of the control registers
  logic       core_enable;
  logic [5:0] core_chan_count;
  logic       core_clear;
  logic [7:0] config_word;
  logic       config_load;

  assign core_enable = config_word[0];
  assign core_chan_count = config_word[6:1];
  assign core_clear = config_load & config_word[7];

  // loader
  logic        load_valid;
  logic [1:0]  load_pos_p1;
  logic [4:0]  load_pos_p2;
  logic [5:0]  load_pos_p3;
  logic [63:0] load_data;
  logic        body_loaded;
  logic [5:0]  body_chan;
  logic [3:0]  body_seq;
  logic        loader_active;
  logic        smp_error;
  logic        unload_done;

  sample_loader loader (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .enable          (core_enable),
    .chan_count      (core_chan_count),
    .store_release   (unload_done),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_first       (smp_first),
    .smp_chan        (smp_chan),
    .smp_seq         (smp_seq),
    .smp_data        (smp_data),
    .load_valid      (load_valid),
    .load_pos_p1     (load_pos_p1),
    .load_pos_p2     (load_pos_p2),
    .load_pos_p3     (load_pos_p3),
    .load_data       (load_data),
    .body_loaded     (body_loaded),
    .body_chan       (body_chan),
    .body_seq        (body_seq),
    .body_active     (loader_active),
    .error           (smp_error)
  );

  // body store, passes and lanes
  logic        passes_done;
  logic        body_overflow;
  logic [1:0]  unload_req;
  logic [1:0]  unload_pos0_p1;
  logic [4:0]  unload_pos0_p2;
  logic [5:0]  unload_pos0_p3;
  logic [1:0]  unload_pos1_p1;
  logic [4:0]  unload_pos1_p2;
  logic [5:0]  unload_pos1_p3;
  logic [31:0] unload_data0;
  logic [31:0] unload_data1;
  logic [1:0]  unload_rvalid;

  body_core #(
    .LANES          (LANES),
    .UNLOAD_LATENCY (UNLOAD_LATENCY)
  ) core (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_pos_p1    (load_pos_p1),
    .load_pos_p2    (load_pos_p2),
    .load_pos_p3    (load_pos_p3),
    .load_data      (load_data),
    .body_loaded    (body_loaded),
    .body_chan      (body_chan),
    .body_seq       (body_seq),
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

  // unloader
  logic        si_idle;
  logic        si_car_ready;
  logic        body_start;
  logic [3:0]  start_seq;
  logic        start_overflow;
  logic        si_car_valid;
  logic [5:0]  si_car_index;
  logic [31:0] si_car_data;

  carrier_unloader #(
    .UNLOAD_LATENCY (UNLOAD_LATENCY)
  ) unloader (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .passes_done    (passes_done),
    .body_overflow  (body_overflow),
    .body_chan      (body_chan),
    .body_seq       (body_seq),
    .si_idle        (si_idle),
    .si_car_ready   (si_car_ready),
    .unload_req     (unload_req),
    .unload_pos0_p1 (unload_pos0_p1),
    .unload_pos0_p2 (unload_pos0_p2),
    .unload_pos0_p3 (unload_pos0_p3),
    .unload_pos1_p1 (unload_pos1_p1),
    .unload_pos1_p2 (unload_pos1_p2),
    .unload_pos1_p3 (unload_pos1_p3),
    .unload_data0   (unload_data0),
    .unload_data1   (unload_data1),
    .unload_rvalid  (unload_rvalid),
    .body_start     (body_start),
    .start_seq      (start_seq),
    .start_overflow (start_overflow),
    .si_car_valid   (si_car_valid),
    .si_car_index   (si_car_index),
    .si_car_data    (si_car_data),
    .car_valid      (car_valid),
    .car_ready      (car_ready),
    .car_chan       (car_chan),
    .car_index      (car_index),
    .car_data       (car_data),
    .unload_done    (unload_done),
    .busy           ()
  );

  // system information
  logic si_busy;
  logic result_made;
  logic result_missing;
  logic result_overflow;
  logic chv_error;

  si_decoder si (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .chv_valid       (chv_valid),
    .chv_ready       (chv_ready),
    .chv_first       (chv_first),
    .chv_chan        (chv_chan),
    .chv_seq         (chv_seq),
    .chv_data        (chv_data),
    .load_done       (body_loaded),
    .load_seq        (body_seq),
    .body_start      (body_start),
    .body_chan       (car_chan),
    .body_seq        (start_seq),
    .body_overflow   (start_overflow),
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
    .idle            (si_idle),
    .busy            (si_busy),
    .result_made     (result_made),
    .result_missing  (result_missing),
    .result_overflow (result_overflow),
    .error           (chv_error)
  );

  // counts and status
  logic        counts_clk;
  logic [15:0] body_count;
  logic [15:0] overflow_count;
  logic [15:0] smp_error_count;
  logic [15:0] chv_error_count;
  logic [15:0] si_missing_count;
  logic        last_overflow;
  logic        config_wanted;
  logic [2:0]  status;

  clock_gate counts_gate (
    .clk       (clk_core),
    .enable    (rst_core | core_clear | result_made | smp_error | chv_error | config_load),
    .scan_en   (scan_en),
    .gated_clk (counts_clk)
  );

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic step);
    count_up = (step && count != 16'hffff) ? count + 16'd1 : count;
  endfunction

  always_ff @(posedge counts_clk) begin
    if (rst_core || core_clear) begin
      body_count <= '0;
      overflow_count <= '0;
      smp_error_count <= '0;
      chv_error_count <= '0;
      si_missing_count <= '0;
    end else begin
      body_count <= count_up(body_count, result_made);
      overflow_count <= count_up(overflow_count, result_overflow);
      smp_error_count <= count_up(smp_error_count, smp_error);
      chv_error_count <= count_up(chv_error_count, chv_error);
      si_missing_count <= count_up(si_missing_count, result_missing);
    end
  end

  // a core reset asks the apb side to send the control registers again
  always_ff @(posedge counts_clk) begin
    if (rst_core) begin
      last_overflow <= 1'b0;
      config_wanted <= 1'b1;
    end else begin
      if (result_made) begin
        last_overflow <= result_overflow;
      end
      if (config_load) begin
        config_wanted <= 1'b0;
      end
    end
  end

  assign status = {last_overflow, loader_active | si_busy, core_enable};

  // crossings
  logic       apb_enable;
  logic [5:0] apb_chan_count;
  logic       apb_clear_pending;
  logic       apb_send;
  logic       apb_taken;
  logic [83:0] shadow;
  logic        shadow_valid;
  logic        shadow_load;
  logic [83:0] status_word;

  cdc_apb_to_core #(
    .WIDTH        (8),
    .TARGET_RESET ({1'b0, 6'd48, 1'b0})
  ) control_crossing (
    .clk_apb        (clk_apb),
    .rst_apb        (rst_apb),
    .send           (apb_send),
    .source_data    ({apb_clear_pending, apb_chan_count, apb_enable}),
    .taken          (apb_taken),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .source_reset_n (rst_apb_n),
    .target_data    (config_word),
    .target_load    (config_load)
  );

  cdc_core_to_apb #(
    .WIDTH        (84),
    .QUIET_CYCLES (64)
  ) status_crossing (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .source_data  ({config_wanted, status, body_count, overflow_count, smp_error_count, chv_error_count, si_missing_count}),
    .clk_apb      (clk_apb),
    .rst_apb      (rst_apb),
    .scan_en      (scan_en),
    .target_data  (shadow),
    .target_valid (shadow_valid),
    .target_load  (shadow_load)
  );

  // the status reads as zero from an apb reset until the first word crosses
  assign status_word = shadow & {84{shadow_valid}};

  // apb registers
  apb_registers #(
    .LANES (LANES)
  ) registers (
    .clk              (clk_apb),
    .rst              (rst_apb),
    .rst_next         (rst_apb_next),
    .rst_synced       (rst_apb_synced),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .enable           (apb_enable),
    .chan_count       (apb_chan_count),
    .clear_pending    (apb_clear_pending),
    .send             (apb_send),
    .taken            (apb_taken),
    .status           (status_word[82:80]),
    .body_count       (status_word[79:64]),
    .overflow_count   (status_word[63:48]),
    .smp_error_count  (status_word[47:32]),
    .chv_error_count  (status_word[31:16]),
    .si_missing_count (status_word[15:0]),
    .resend           (shadow_load & status_word[83])
  );

endmodule
