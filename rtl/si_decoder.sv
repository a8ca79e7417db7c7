module si_decoder #(
  parameter int BURST_LENGTH = 36
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        chv_valid,
  output logic        chv_ready,
  input  logic        chv_first,
  input  logic [5:0]  chv_chan,
  input  logic [3:0]  chv_seq,
  input  logic [31:0] chv_data,

  input  logic        load_done,
  input  logic [3:0]  load_seq,

  input  logic        body_start,
  input  logic [5:0]  body_chan,
  input  logic [3:0]  body_seq,
  input  logic        body_overflow,
  input  logic        unload_done,

  input  logic        si_car_valid,
  input  logic [5:0]  si_car_index,
  input  logic [31:0] si_car_data,
  output logic        si_car_ready,

  output logic        si_valid,
  input  logic        si_ready,
  output logic [5:0]  si_chan,
  output logic [5:0]  si_word,
  output logic [15:0] si_margin,
  output logic        si_overflow,

  output logic        idle,
  output logic        busy,
  output logic        result_made,
  output logic        result_missing,
  output logic        result_overflow,
  output logic        error
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    DISCARDING,
    HELD
  } burst_t;

  // clocks
  logic control_clk;
  logic ring_clk;
  logic control_request;
  logic burst_shift;
  logic ring_step_enable;

  clock_gate control_gate (
    .clk       (clk),
    .enable    (rst | control_request),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate ring_gate (
    .clk       (clk),
    .enable    (ring_step_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // burst framing
  burst_t      burst_state;
  burst_t      burst_next;
  burst_t      burst_idle_next;
  logic [5:0]  burst_count;
  logic [5:0]  burst_chan;
  logic [3:0]  burst_seq;
  logic        burst_in_use;
  logic        stray_run;
  localparam int BURST_GROUP_SIZE = 4;
  localparam int BURST_GROUPS = BURST_LENGTH / BURST_GROUP_SIZE;
  logic [31:0] burst [BURST_LENGTH];

  logic accept;
  logic tag_changed;
  logic store_beat;
  logic beat_error;
  logic [3:0] seq_distance;
  logic burst_match;
  logic burst_stale;
  logic [3:0] load_distance;
  logic load_stale;
  logic drop_burst;
  logic release_burst;

  assign accept = chv_valid & chv_ready;
  assign tag_changed = (chv_chan != burst_chan) | (chv_seq != burst_seq);
  assign seq_distance = body_seq - burst_seq;
  assign burst_match = (seq_distance == 4'd0) && (body_chan == burst_chan);
  assign burst_stale = ((seq_distance != 4'd0) && !seq_distance[3]) || ((seq_distance == 4'd0) && (body_chan != burst_chan));

  // a burst older than a body that has just loaded can never be used
  assign load_distance = load_seq - burst_seq;
  assign load_stale = (load_distance != 4'd0) && !load_distance[3];
  assign drop_burst = (burst_state == HELD) && !burst_in_use && ((body_start && burst_stale) || (load_done && load_stale));

  always_comb begin
    burst_next = burst_state;
    store_beat = 1'b0;
    beat_error = 1'b0;

    if (accept && chv_first) begin
      beat_error = burst_state == FILLING;
      burst_next = FILLING;
      store_beat = 1'b1;
    end else if (accept) begin
      if (burst_state == FILLING) begin
        if (tag_changed) begin
          burst_next = DISCARDING;
          beat_error = 1'b1;
        end else begin
          store_beat = 1'b1;
          if (burst_count == 6'(BURST_LENGTH - 1)) begin
            burst_next = HELD;
          end
        end
      end else if (burst_state == EMPTY && !stray_run) begin
        beat_error = 1'b1;
      end
    end

    if (drop_burst) begin
      burst_next = EMPTY;
    end
    if (release_burst) begin
      burst_next = EMPTY;
    end
  end

  // body sequence
  logic        body_active;
  logic        body_missing;
  logic        body_unloaded;
  logic [5:0]  body_channel;
  logic        body_flag;

  // weighting, Re(conj(H) Y) by radix-4 Booth steps
  logic               multiply_busy;
  logic [2:0]         multiply_step;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic [15:0]        y_re;
  logic [15:0]        y_im;
  logic signed [33:0] product;
  logic [5:0]         multiply_index;
  logic               product_done;
  logic [5:0]         product_index;
  logic signed [18:0] weight;
  logic               weight_valid;
  logic [5:0]         weight_index;

  logic take_carrier;

  function automatic logic signed [33:0] booth_term(input logic [2:0] bits, input logic signed [15:0] value);
    logic signed [33:0] wide;
    wide = 34'(value);
    case (bits)
      3'b001, 3'b010: booth_term = wide;
      3'b011:         booth_term = wide <<< 1;
      3'b100:         booth_term = -(wide <<< 1);
      3'b101, 3'b110: booth_term = -wide;
      default:        booth_term = '0;
    endcase
  endfunction

  assign take_carrier = si_car_valid && body_active && !body_missing;
  assign si_car_ready = !multiply_busy && !product_done && !weight_valid;

  // walsh accumulation, one row a cycle
  logic               ring_busy;
  logic [4:0]         ring_row;
  logic [4:0]         ring_chip;
  logic               ring_first;
  logic               ring_last;
  logic signed [23:0] ring_plus;
  logic signed [23:0] ring_minus;
  logic signed [23:0] ring [32];
  logic signed [23:0] ring_sum;

  assign ring_sum = (ring_first ? 24'sd0 : ring[0]) + (^(ring_row & ring_chip) ? ring_minus : ring_plus);

  // largest magnitude and margin
  logic               scan_valid;
  logic signed [23:0] scan_value;
  logic [4:0]         scan_row;
  logic               magnitude_valid;
  logic [23:0]        magnitude;
  logic               magnitude_negative;
  logic [4:0]         magnitude_row;
  logic [23:0]        best;
  logic               best_negative;
  logic [4:0]         best_row;
  logic [23:0]        runner_up;
  logic               search_done;
  logic [23:0]        distance;

  assign distance = best - runner_up;

  logic make_result;
  assign make_result = body_active && body_unloaded && (body_missing || search_done) && !si_valid;
  assign release_burst = make_result && burst_in_use;

  assign burst_shift = store_beat | take_carrier;
  assign ring_step_enable = ring_busy;

  // without a beat the burst state moves only on a drop or a release, so the gate's ready term needs no port
  // compare; the enable is the same function with a shorter path from the ports
  assign burst_idle_next = (drop_burst | release_burst) ? EMPTY : burst_state;
  assign control_request = chv_valid | load_done | body_start | body_active | si_valid | result_made | error | (chv_ready != (burst_idle_next != HELD));

  assign idle = !body_active && !si_valid;
  assign busy = body_active;

  // framing registers
  always_ff @(posedge control_clk) begin
    if (rst) begin
      burst_state <= EMPTY;
      burst_count <= '0;
      burst_chan <= '0;
      burst_seq <= '0;
      stray_run <= 1'b0;
      chv_ready <= 1'b0;
    end else begin
      burst_state <= burst_next;
      chv_ready <= burst_next != HELD;

      if (accept && chv_first) begin
        stray_run <= 1'b0;
      end else if (accept && burst_state == EMPTY) begin
        stray_run <= 1'b1;
      end

      if (accept && chv_first) begin
        burst_chan <= chv_chan;
        burst_seq <= chv_seq;
        burst_count <= 6'd1;
      end else if (store_beat) begin
        burst_count <= burst_count + 6'd1;
      end
    end
  end

  // burst buffer, oldest value at the far end
  // A gate for each group of four entries sits near its registers at the end of the clock tree. One gate for
  // all 1,152 bits sat near the root, where its enable from the channel-value ports missed the faster grade.
  for (genvar g = 0; g < BURST_GROUPS; g++) begin : g_burst_group
    logic burst_clk;
    logic [31:0] entry [BURST_GROUP_SIZE];

    clock_gate burst_gate (
      .clk       (clk),
      .enable    (burst_shift),
      .scan_en   (scan_en),
      .gated_clk (burst_clk)
    );

    logic [31:0] chain_in;

    if (g == 0) begin : g_head
      assign chain_in = chv_data;
    end else begin : g_link
      assign chain_in = burst[BURST_GROUP_SIZE * g - 1];
    end

    always_ff @(posedge burst_clk) begin
      entry[0] <= chain_in;
      for (int i = 1; i < BURST_GROUP_SIZE; i++) begin
        entry[i] <= entry[i-1];
      end
    end

    for (genvar i = 0; i < BURST_GROUP_SIZE; i++) begin : g_entry
      assign burst[BURST_GROUP_SIZE * g + i] = entry[i];
    end
  end

  // body and result
  always_ff @(posedge control_clk) begin
    if (rst) begin
      body_active <= 1'b0;
      body_missing <= 1'b0;
      body_unloaded <= 1'b0;
      body_channel <= '0;
      body_flag <= 1'b0;
      burst_in_use <= 1'b0;
      si_valid <= 1'b0;
      si_chan <= '0;
      si_word <= '0;
      si_margin <= '0;
      si_overflow <= 1'b0;
      result_made <= 1'b0;
      result_missing <= 1'b0;
      result_overflow <= 1'b0;
      error <= 1'b0;
    end else begin
      result_made <= make_result;
      result_missing <= make_result && body_missing;
      result_overflow <= make_result && body_flag;
      error <= beat_error | drop_burst;

      if (body_start) begin
        body_active <= 1'b1;
        body_unloaded <= 1'b0;
        body_channel <= body_chan;
        body_flag <= body_overflow;
        body_missing <= !((burst_state == HELD) && burst_match);
        burst_in_use <= (burst_state == HELD) && burst_match;
      end else if (make_result) begin
        body_active <= 1'b0;
        burst_in_use <= 1'b0;
      end else if (unload_done) begin
        body_unloaded <= 1'b1;
      end

      if (make_result) begin
        si_valid <= 1'b1;
        si_chan <= body_channel;
        si_overflow <= body_flag;
        if (body_missing) begin
          si_word <= '0;
          si_margin <= '0;
        end else begin
          si_word <= {best_negative, best_row};
          si_margin <= (distance > 24'd65535) ? 16'hffff : distance[15:0];
        end
      end else if (si_ready) begin
        si_valid <= 1'b0;
      end
    end
  end

  // weighting pipeline
  always_ff @(posedge control_clk) begin
    if (rst) begin
      multiply_busy <= 1'b0;
      product_done <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      if (take_carrier) begin
        multiply_busy <= 1'b1;
      end else if (multiply_busy && multiply_step == 3'd7) begin
        multiply_busy <= 1'b0;
      end
      product_done <= multiply_busy && multiply_step == 3'd7;
      if (product_done) begin
        weight_valid <= 1'b1;
      end else if (weight_valid && !ring_busy) begin
        weight_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (take_carrier) begin
      multiply_step <= '0;
      product <= '0;
      y_re <= si_car_data[15:0];
      y_im <= si_car_data[31:16];
      h_re <= burst[BURST_LENGTH-1][15:0];
      h_im <= burst[BURST_LENGTH-1][31:16];
      multiply_index <= si_car_index;
    end else if (multiply_busy) begin
      multiply_step <= multiply_step + 3'd1;
      product <= (product <<< 2) + booth_term(y_re[15:13], h_re) + booth_term(y_im[15:13], h_im);
      y_re <= {y_re[13:0], 2'b00};
      y_im <= {y_im[13:0], 2'b00};
    end
    if (multiply_busy && multiply_step == 3'd7) begin
      product_index <= multiply_index;
    end
    if (product_done) begin
      weight <= 19'((product + 34'sd16384) >>> 15);
      weight_index <= product_index;
    end
  end

  // ring control
  always_ff @(posedge control_clk) begin
    if (rst) begin
      ring_busy <= 1'b0;
      scan_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      search_done <= 1'b0;
    end else begin
      if (weight_valid && !ring_busy) begin
        ring_busy <= 1'b1;
      end else if (ring_busy && ring_row == 5'd31) begin
        ring_busy <= 1'b0;
      end
      scan_valid <= ring_busy && ring_last;
      magnitude_valid <= scan_valid;
      if (body_start) begin
        search_done <= 1'b0;
      end else if (magnitude_valid && magnitude_row == 5'd31) begin
        search_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (weight_valid && !ring_busy) begin
      ring_row <= '0;
      ring_chip <= weight_index[4:0];
      ring_first <= weight_index == 6'd0;
      ring_last <= weight_index == 6'(BURST_LENGTH - 1);
      ring_plus <= 24'(weight);
      ring_minus <= -24'(weight);
    end else if (ring_busy) begin
      ring_row <= ring_row + 5'd1;
    end

    if (ring_busy) begin
      scan_value <= ring_sum;
      scan_row <= ring_row;
    end

    if (scan_valid) begin
      magnitude <= scan_value[23] ? 24'(-scan_value) : 24'(scan_value);
      magnitude_negative <= scan_value[23];
      magnitude_row <= scan_row;
    end

    if (magnitude_valid) begin
      if (magnitude_row == 5'd0) begin
        best <= magnitude;
        best_negative <= magnitude_negative;
        best_row <= 5'd0;
        runner_up <= '0;
      end else if (magnitude > best) begin
        best <= magnitude;
        best_negative <= magnitude_negative;
        best_row <= magnitude_row;
        runner_up <= best;
      end else if (magnitude > runner_up) begin
        runner_up <= magnitude;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring[31] <= ring_sum;
    for (int i = 0; i < 31; i++) begin
      ring[i] <= ring[i+1];
    end
  end

endmodule
