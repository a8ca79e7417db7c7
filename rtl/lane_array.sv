module lane_array
  import lane_pkg::*;
#(
  parameter int LANES = 4,
  parameter int WORD_LANES = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,
  input  logic [1:0]  pass,

  // kernel stream, registered here with the operand read address
  input  logic        kernel_valid [LANES],
  input  logic [3:0]  kernel_slot [LANES],
  input  logic        kernel_last [LANES],
  input  logic [17:0] kernel_tag [LANES],
  input  logic [31:0] operand_data [LANES],

  // result words
  output logic        word_valid [WORD_LANES],
  output logic [1:0]  word_q [WORD_LANES],
  output logic [4:0]  word_x [WORD_LANES],
  output logic [4:0]  word_m [WORD_LANES],
  output logic [63:0] word_data [WORD_LANES],
  output logic        overflow
);

  localparam int SLOTS = 9;
  localparam int IN_WIDTH = 16;
  localparam int ROW_WIDTH = IN_WIDTH + DFT9_GROWTH;
  localparam int RESULT_WIDTH = 23;
  localparam int ROUNDERS = 6;
  localparam int COLUMNS = 9;
  localparam int TRANSPOSE_ROWS = 6;
  // at L = 2 the engines fold their rows and columns over several cycles and serve every pass;
  // at L = 4 rows come too often for that, and each pass keeps whole-row engines
  localparam bit FOLDED = LANES == 2;
  localparam int ROW4_DEPTH = FOLDED ? ROW4_LATENCY : DFT4_LATENCY;
  localparam int ROW9_DEPTH = FOLDED ? ROW9_LATENCY : DFT9_LATENCY;
  localparam int ROW7_DEPTH = FOLDED ? ROW7_LATENCY : DFT7_LATENCY;
  localparam int COLUMN27_DEPTH = FOLDED ? COLUMN27_LATENCY : TWIDDLE_LATENCY + DFT3_LATENCY;
  localparam int COLUMN5_DEPTH = FOLDED ? COLUMN5_LATENCY : DFT5_LATENCY;
  localparam int A_DEPTH = ROW9_DEPTH;
  localparam int B_DEPTH = COLUMN27_DEPTH;

  typedef struct packed {
    logic       parity;
    logic [2:0] row;
    logic [1:0] role;
    logic [1:0] q;
    logic [4:0] x;
    logic [4:0] m;
  } tag_t;

  logic gated_clk;

  // kernel control, aligned with the operand read address
  // arrays of registers are copied element by element, because a frontend may pack a whole-array
  // copy into one vector with element 0 at the top, and the register names then disagree with synthesis
  logic  control_valid [LANES];
  logic [3:0] control_slot [LANES];
  logic  control_last [LANES];
  tag_t  control_tag [LANES];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        control_valid[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        control_valid[l] <= kernel_valid[l];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      control_slot[l] <= kernel_slot[l];
      control_last[l] <= kernel_last[l];
      control_tag[l] <= tag_t'(kernel_tag[l]);
    end
  end

  // lane input registers
  logic        lane_valid [LANES];
  logic [3:0]  lane_slot [LANES];
  logic        lane_last [LANES];
  tag_t        lane_tag [LANES];
  logic [31:0] lane_value [LANES];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] <= control_valid[l];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] <= control_slot[l];
      lane_last[l] <= control_last[l];
      lane_tag[l] <= control_tag[l];
      lane_value[l] <= operand_data[l];
    end
  end

  // gather into whole vectors, at most one completes a cycle
  logic        complete;
  tag_t        complete_tag;
  logic        in_vector [LANES];
  logic [31:0] held [SLOTS];
  logic [31:0] vector_next [SLOTS];
  logic [31:0] vector [SLOTS];
  logic        vector_valid;
  tag_t        vector_tag;

  always_comb begin
    logic seen;
    complete = 1'b0;
    complete_tag = lane_tag[0];
    seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      in_vector[l] = lane_valid[l] && !seen;
      if (lane_valid[l] && lane_last[l] && !seen) begin
        complete = 1'b1;
        complete_tag = lane_tag[l];
        seen = 1'b1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      vector_next[s] = held[s];
      for (int l = 0; l < LANES; l++) begin
        if (in_vector[l] && lane_slot[l] == 4'(s)) begin
          vector_next[s] = lane_value[l];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && (!complete || !in_vector[l]) && lane_slot[l] == 4'(s)) begin
          held[s] <= lane_value[l];
        end
      end
    end
    if (complete) begin
      for (int s = 0; s < SLOTS; s++) begin
        vector[s] <= vector_next[s];
      end
      vector_tag <= complete_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= complete;
    end
  end

  // a new pass drops what is left of the last one, and the engines clear their phases
  logic [1:0] pass_seen;
  logic pass_change;

  assign pass_change = pass != pass_seen;

  always_ff @(posedge gated_clk) begin
    pass_seen <= pass;
  end

  // stage A
  logic signed [IN_WIDTH+DFT4_GROWTH-1:0] four_re [4];
  logic signed [IN_WIDTH+DFT4_GROWTH-1:0] four_im [4];
  logic signed [ROW_WIDTH-1:0] row_re [9];
  logic signed [ROW_WIDTH-1:0] row_im [9];
  logic pass_start;

  assign pass_start = active && pass_change;

  if (FOLDED) begin : g_row_engine
    row_engine stage_a (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .active       (active),
      .pass         (pass),
      .pass_start   (pass_start),
      .vector_valid (vector_valid),
      .vector       (vector),
      .four_re      (four_re),
      .four_im      (four_im),
      .row_re       (row_re),
      .row_im       (row_im)
    );
  end else begin : g_row_kernels
    logic signed [IN_WIDTH-1:0] vector_re [SLOTS];
    logic signed [IN_WIDTH-1:0] vector_im [SLOTS];
    logic signed [IN_WIDTH-1:0] dft4_re [4];
    logic signed [IN_WIDTH-1:0] dft4_im [4];
    logic signed [IN_WIDTH-1:0] dft7_re [7];
    logic signed [IN_WIDTH-1:0] dft7_im [7];
    logic signed [IN_WIDTH+DFT7_GROWTH-1:0] dft7_out_re [7];
    logic signed [IN_WIDTH+DFT7_GROWTH-1:0] dft7_out_im [7];
    logic signed [ROW_WIDTH-1:0] dft9_out_re [9];
    logic signed [ROW_WIDTH-1:0] dft9_out_im [9];

    for (genvar s = 0; s < SLOTS; s++) begin : g_split
      assign vector_re[s] = vector[s][15:0];
      assign vector_im[s] = vector[s][31:16];
    end

    for (genvar s = 0; s < 4; s++) begin : g_dft4_in
      assign dft4_re[s] = vector_re[s];
      assign dft4_im[s] = vector_im[s];
    end

    for (genvar s = 0; s < 7; s++) begin : g_dft7_in
      assign dft7_re[s] = vector_re[s];
      assign dft7_im[s] = vector_im[s];
    end

    dft4_kernel #(.IN_WIDTH(IN_WIDTH)) row_dft4 (
      .clk  (gated_clk),
      .x_re (dft4_re),
      .x_im (dft4_im),
      .X_re (four_re),
      .X_im (four_im)
    );

    dft9_kernel #(.IN_WIDTH(IN_WIDTH)) row_dft9 (
      .clk  (gated_clk),
      .x_re (vector_re),
      .x_im (vector_im),
      .X_re (dft9_out_re),
      .X_im (dft9_out_im)
    );

    dft7_kernel #(.IN_WIDTH(IN_WIDTH)) row_dft7 (
      .clk  (gated_clk),
      .x_re (dft7_re),
      .x_im (dft7_im),
      .X_re (dft7_out_re),
      .X_im (dft7_out_im)
    );

    for (genvar s = 0; s < 9; s++) begin : g_row
      if (s < 7) begin : g_shared
        assign row_re[s] = (pass == 2'd3) ? dft7_out_re[s] : dft9_out_re[s];
        assign row_im[s] = (pass == 2'd3) ? dft7_out_im[s] : dft9_out_im[s];
      end else begin : g_nine
        assign row_re[s] = dft9_out_re[s];
        assign row_im[s] = dft9_out_im[s];
      end
    end
  end

  // tags follow the rows through stage A, and a new pass drops what is left of the last one
  logic a_valid [A_DEPTH];
  tag_t a_tag [A_DEPTH];
  logic row_valid;
  tag_t row_tag;

  always_ff @(posedge gated_clk) begin
    if (rst || pass_change) begin
      for (int s = 0; s < A_DEPTH; s++) begin
        a_valid[s] <= 1'b0;
      end
    end else begin
      a_valid[0] <= vector_valid;
      for (int s = 1; s < A_DEPTH; s++) begin
        a_valid[s] <= a_valid[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    a_tag[0] <= vector_tag;
    for (int s = 1; s < A_DEPTH; s++) begin
      a_tag[s] <= a_tag[s-1];
    end
  end

  always_comb begin
    case (pass)
      2'd1: begin
        row_valid = a_valid[ROW4_DEPTH-1];
        row_tag = a_tag[ROW4_DEPTH-1];
      end
      2'd2: begin
        row_valid = a_valid[ROW9_DEPTH-1];
        row_tag = a_tag[ROW9_DEPTH-1];
      end
      default: begin
        row_valid = a_valid[ROW7_DEPTH-1];
        row_tag = a_tag[ROW7_DEPTH-1];
      end
    endcase
  end

  // transpose buffer, one bank a stage-B column in firing order (pass 3 uses banks 2 to 8)
  // each bank holds its group by arrival order, and a few early entries take the rows of the
  // next group that arrive before the bank is read
  localparam logic [COLUMNS-1:0][2:0] EARLY_L2 = {3'd3, 3'd3, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd0, 3'd0};
  localparam logic [COLUMNS-1:0][2:0] EARLY_L4 = {3'd4, 3'd3, 3'd3, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd0};
  localparam logic [COLUMNS-1:0][2:0] EARLY = (LANES == 2) ? EARLY_L2 : EARLY_L4;
  localparam int PASS3_BANK = 2;

  logic [2*ROW_WIDTH-1:0] bank_entry [COLUMNS][TRANSPOSE_ROWS];
  logic [2:0]  rows_written [2];
  logic [11:0] slot_key [2];
  logic        write_row;
  logic [2:0]  arrival;
  logic        bank_parity [COLUMNS];
  logic        bank_read [COLUMNS];
  logic        early_full [COLUMNS];
  logic        early_write [COLUMNS];
  logic        fire_valid;
  logic [3:0]  fire_bank;

  assign write_row = row_valid && !pass_change && pass != 2'd1;
  assign arrival = rows_written[row_tag.parity];

  for (genvar b = 0; b < COLUMNS; b++) begin : g_transpose_bank
    localparam int DEPTH = int'(EARLY[b]);
    localparam int PASS2_COLUMN = 3 * (b % 3) + b / 3;

    logic [2*ROW_WIDTH-1:0] row_value;
    logic bank_write;
    logic owner;
    logic direct;

    if (b >= PASS3_BANK) begin : g_shared
      assign row_value = (pass == 2'd2) ? {row_im[PASS2_COLUMN], row_re[PASS2_COLUMN]}
                                        : {row_im[b - PASS3_BANK], row_re[b - PASS3_BANK]};
      assign bank_write = write_row;
    end else begin : g_nine
      assign row_value = {row_im[PASS2_COLUMN], row_re[PASS2_COLUMN]};
      assign bank_write = write_row && pass == 2'd2;
    end

    // a bank read in this cycle already belongs to the next group
    assign bank_read[b] = fire_valid && fire_bank == 4'(b);
    assign owner = bank_parity[b] ^ bank_read[b];
    assign direct = bank_write && row_tag.parity == owner;
    assign early_write[b] = bank_write && row_tag.parity != owner;
    assign early_full[b] = arrival >= 3'(DEPTH);

    always_ff @(posedge gated_clk) begin
      if (rst || !active) begin
        bank_parity[b] <= 1'b0;
      end else if (bank_read[b]) begin
        bank_parity[b] <= !bank_parity[b];
      end
    end

    if (DEPTH > 0) begin : g_early
      logic [2*ROW_WIDTH-1:0] early [DEPTH];

      always_ff @(posedge gated_clk) begin
        for (int a = 0; a < DEPTH; a++) begin
          if (early_write[b] && arrival == 3'(a)) begin
            early[a] <= row_value;
          end
        end
      end

      always_ff @(posedge gated_clk) begin
        for (int a = 0; a < TRANSPOSE_ROWS; a++) begin
          if (direct && arrival == 3'(a)) begin
            bank_entry[b][a] <= row_value;
          end else if (a < DEPTH && bank_read[b]) begin
            bank_entry[b][a] <= early[a];
          end
        end
      end
    end else begin : g_direct
      always_ff @(posedge gated_clk) begin
        for (int a = 0; a < TRANSPOSE_ROWS; a++) begin
          if (direct && arrival == 3'(a)) begin
            bank_entry[b][a] <= row_value;
          end
        end
      end
    end
  end

  // stage B schedule, one column a cycle once the group is complete
  logic       fire_slot;
  logic [1:0] fire_high;
  logic [3:0] fire_low;
  logic [2:0] rows_needed;
  logic [3:0] fire_column_next;
  logic [3:0] fire_bank_next;
  logic       fire_last;
  logic       fire_now;
  logic [3:0] fire_column;
  logic       fire_shared;
  logic [11:0] fire_key;

  assign rows_needed = (pass == 2'd2) ? 3'd6 : 3'd5;
  // the folded column engine takes a column every other cycle
  assign fire_now = (pass == 2'd2 || pass == 2'd3) && rows_written[fire_slot] == rows_needed
                 && !(FOLDED && fire_valid);

  // pass 2 takes the columns as 0, 3, 6, 1, 4, 7, 2, 5, 8
  always_comb begin
    if (pass == 2'd2) begin
      fire_column_next = {fire_low[1:0], 2'b00} - {2'b00, fire_low[1:0]} + {2'b00, fire_high};
      fire_bank_next = {fire_high, 2'b00} - {2'b00, fire_high} + fire_low;
      fire_last = fire_low == 4'd2 && fire_high == 2'd2;
    end else begin
      fire_column_next = fire_low;
      fire_bank_next = fire_low + 4'(PASS3_BANK);
      fire_last = fire_low == 4'd6;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || !active) begin
      fire_slot <= 1'b0;
      fire_high <= '0;
      fire_low <= '0;
      fire_valid <= 1'b0;
      rows_written[0] <= '0;
      rows_written[1] <= '0;
    end else begin
      fire_valid <= fire_now;
      for (int s = 0; s < 2; s++) begin
        if (fire_now && fire_last && fire_slot == 1'(s)) begin
          rows_written[s] <= '0;
        end else if (write_row && row_tag.parity == 1'(s)) begin
          rows_written[s] <= rows_written[s] + 3'd1;
        end
      end
      if (fire_now) begin
        if (fire_last) begin
          fire_slot <= !fire_slot;
          fire_high <= '0;
          fire_low <= '0;
        end else if (pass == 2'd2) begin
          fire_low <= (fire_low == 4'd2) ? 4'd0 : fire_low + 4'd1;
          if (fire_low == 4'd2) begin
            fire_high <= fire_high + 2'd1;
          end
        end else begin
          fire_low <= fire_low + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_row) begin
      slot_key[row_tag.parity] <= {row_tag.q, row_tag.x, row_tag.m};
    end
    if (fire_now) begin
      fire_column <= fire_column_next;
      fire_bank <= fire_bank_next;
      fire_shared <= pass == 2'd2 && slot_key[fire_slot][4:0] == 5'd17;
      fire_key <= slot_key[fire_slot];
    end
  end

  // stage B input registers, rows back from arrival order: pass 2 rows arrive as 0, 4, 1, 5, 2, 3
  // (0, 3, 1, 4, 2, 5 in the shared groups) and pass 3 rows in order
  logic [2*ROW_WIDTH-1:0] column_value [TRANSPOSE_ROWS];
  logic        column_valid;
  logic [3:0]  column_index;
  logic [11:0] column_key;
  logic [2*ROW_WIDTH-1:0] bank_column [TRANSPOSE_ROWS];
  logic [2*ROW_WIDTH-1:0] row_column [TRANSPOSE_ROWS];

  always_comb begin
    for (int a = 0; a < TRANSPOSE_ROWS; a++) begin
      bank_column[a] = bank_entry[0][a];
      for (int b = 1; b < COLUMNS; b++) begin
        if (fire_bank == 4'(b)) begin
          bank_column[a] = bank_entry[b][a];
        end
      end
    end
    row_column = bank_column;
    if (pass == 2'd2) begin
      row_column[1] = bank_column[2];
      row_column[2] = bank_column[4];
      row_column[3] = fire_shared ? bank_column[1] : bank_column[5];
      row_column[4] = fire_shared ? bank_column[3] : bank_column[1];
      row_column[5] = fire_shared ? bank_column[5] : bank_column[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fire_valid) begin
      column_value <= row_column;
    end
    column_index <= fire_column;
    column_key <= fire_key;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= fire_valid;
    end
  end

  logic signed [ROW_WIDTH-1:0] column_re [TRANSPOSE_ROWS];
  logic signed [ROW_WIDTH-1:0] column_im [TRANSPOSE_ROWS];

  for (genvar r = 0; r < TRANSPOSE_ROWS; r++) begin : g_column_split
    assign column_re[r] = column_value[r][ROW_WIDTH-1:0];
    assign column_im[r] = column_value[r][2*ROW_WIDTH-1:ROW_WIDTH];
  end

  // stage B
  logic signed [RESULT_WIDTH-1:0] column_result_re [6];
  logic signed [RESULT_WIDTH-1:0] column_result_im [6];

  if (FOLDED) begin : g_column_engine
    column_engine stage_b (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .active       (active),
      .pass         (pass),
      .pass_start   (pass_start),
      .column_valid (column_valid),
      .column_index (column_index),
      .column_re    (column_re),
      .column_im    (column_im),
      .result_re    (column_result_re),
      .result_im    (column_result_im)
    );
  end else begin : g_column_kernels
    // pass 2 twiddles on rows b = 1 and 2 of both transforms, row 0 waits
    logic signed [ROW_WIDTH:0] twiddled_re [TRANSPOSE_ROWS];
    logic signed [ROW_WIDTH:0] twiddled_im [TRANSPOSE_ROWS];
    logic signed [ROW_WIDTH-1:0] dft3_re [2][3];
    logic signed [ROW_WIDTH-1:0] dft3_im [2][3];
    logic signed [ROW_WIDTH+DFT3_GROWTH-1:0] dft3_out_re [2][3];
    logic signed [ROW_WIDTH+DFT3_GROWTH-1:0] dft3_out_im [2][3];
    logic [4:0] twiddle_index [3];
    logic signed [ROW_WIDTH-1:0] dft5_re [5];
    logic signed [ROW_WIDTH-1:0] dft5_im [5];
    logic signed [ROW_WIDTH+DFT5_GROWTH-1:0] dft5_out_re [5];
    logic signed [ROW_WIDTH+DFT5_GROWTH-1:0] dft5_out_im [5];

    // the twiddle takes the column one cycle ahead of the column's values
    assign twiddle_index[0] = '0;
    assign twiddle_index[1] = {1'b0, fire_column};
    assign twiddle_index[2] = {fire_column, 1'b0};

    for (genvar d = 0; d < 2; d++) begin : g_pass2_column
      logic signed [ROW_WIDTH-1:0] wait_re [TWIDDLE_LATENCY];
      logic signed [ROW_WIDTH-1:0] wait_im [TWIDDLE_LATENCY];

      always_ff @(posedge gated_clk) begin
        wait_re[0] <= column_re[3 * d];
        wait_im[0] <= column_im[3 * d];
        for (int s = 1; s < TWIDDLE_LATENCY; s++) begin
          wait_re[s] <= wait_re[s-1];
          wait_im[s] <= wait_im[s-1];
        end
      end

      assign dft3_re[d][0] = wait_re[TWIDDLE_LATENCY-1];
      assign dft3_im[d][0] = wait_im[TWIDDLE_LATENCY-1];

      for (genvar b = 1; b < 3; b++) begin : g_twiddle
        twiddle_mult #(.N(27), .IN_WIDTH(ROW_WIDTH)) rotate (
          .clk         (gated_clk),
          .index_early (twiddle_index[b]),
          .x_re        (column_re[3 * d + b]),
          .x_im        (column_im[3 * d + b]),
          .y_re        (twiddled_re[3 * d + b]),
          .y_im        (twiddled_im[3 * d + b])
        );

        // a twiddled row keeps the width of the 9-point output
        assign dft3_re[d][b] = twiddled_re[3 * d + b][ROW_WIDTH-1:0];
        assign dft3_im[d][b] = twiddled_im[3 * d + b][ROW_WIDTH-1:0];
      end

      dft3_kernel #(.IN_WIDTH(ROW_WIDTH)) column_dft3 (
        .clk  (gated_clk),
        .x_re (dft3_re[d]),
        .x_im (dft3_im[d]),
        .X_re (dft3_out_re[d]),
        .X_im (dft3_out_im[d])
      );
    end

    // pass 3 columns
    for (genvar r = 0; r < 5; r++) begin : g_dft5_in
      assign dft5_re[r] = column_re[r];
      assign dft5_im[r] = column_im[r];
    end

    dft5_kernel #(.IN_WIDTH(ROW_WIDTH)) column_dft5 (
      .clk  (gated_clk),
      .x_re (dft5_re),
      .x_im (dft5_im),
      .X_re (dft5_out_re),
      .X_im (dft5_out_im)
    );

    for (genvar j = 0; j < 3; j++) begin : g_result
      if (j < 2) begin : g_five_shared
        assign column_result_re[j] = (pass == 2'd3) ? dft5_out_re[j] : RESULT_WIDTH'(dft3_out_re[0][j]);
        assign column_result_im[j] = (pass == 2'd3) ? dft5_out_im[j] : RESULT_WIDTH'(dft3_out_im[0][j]);
        assign column_result_re[j + 3] = (pass == 2'd3) ? dft5_out_re[j + 3] : RESULT_WIDTH'(dft3_out_re[1][j]);
        assign column_result_im[j + 3] = (pass == 2'd3) ? dft5_out_im[j + 3] : RESULT_WIDTH'(dft3_out_im[1][j]);
      end else begin : g_five_last
        assign column_result_re[j] = (pass == 2'd3) ? dft5_out_re[j] : RESULT_WIDTH'(dft3_out_re[0][j]);
        assign column_result_im[j] = (pass == 2'd3) ? dft5_out_im[j] : RESULT_WIDTH'(dft3_out_im[0][j]);
        assign column_result_re[j + 3] = RESULT_WIDTH'(dft3_out_re[1][j]);
        assign column_result_im[j + 3] = RESULT_WIDTH'(dft3_out_im[1][j]);
      end
    end
  end

  // tags follow the columns through stage B
  logic        b_valid [B_DEPTH];
  logic [3:0]  b_column [B_DEPTH];
  logic [11:0] b_key [B_DEPTH];
  logic        result_valid_b;
  logic [3:0]  result_column_b;
  logic [11:0] result_key_b;

  always_ff @(posedge gated_clk) begin
    if (rst || pass_change) begin
      for (int s = 0; s < B_DEPTH; s++) begin
        b_valid[s] <= 1'b0;
      end
    end else begin
      b_valid[0] <= column_valid;
      for (int s = 1; s < B_DEPTH; s++) begin
        b_valid[s] <= b_valid[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    b_column[0] <= column_index;
    b_key[0] <= column_key;
    for (int s = 1; s < B_DEPTH; s++) begin
      b_column[s] <= b_column[s-1];
      b_key[s] <= b_key[s-1];
    end
  end

  always_comb begin
    if (pass == 2'd2) begin
      result_valid_b = b_valid[B_DEPTH-1];
      result_column_b = b_column[B_DEPTH-1];
      result_key_b = b_key[B_DEPTH-1];
    end else begin
      result_valid_b = b_valid[COLUMN5_DEPTH-1];
      result_column_b = b_column[COLUMN5_DEPTH-1];
      result_key_b = b_key[COLUMN5_DEPTH-1];
    end
  end

  // end of pass: shift, round, saturate
  logic signed [RESULT_WIDTH-1:0] round_re [ROUNDERS];
  logic signed [RESULT_WIDTH-1:0] round_im [ROUNDERS];
  logic [ROUNDERS-1:0] round_used;
  logic        round_valid;

  always_comb begin
    round_used = '0;
    for (int j = 0; j < ROUNDERS; j++) begin
      round_re[j] = '0;
      round_im[j] = '0;
    end
    case (pass)
      2'd1: begin
        for (int j = 0; j < 4; j++) begin
          round_re[j] = RESULT_WIDTH'(four_re[j]);
          round_im[j] = RESULT_WIDTH'(four_im[j]);
        end
        round_used = 6'b001111;
      end
      2'd2: begin
        for (int j = 0; j < 6; j++) begin
          round_re[j] = column_result_re[j];
          round_im[j] = column_result_im[j];
        end
        round_used = 6'b111111;
      end
      default: begin
        for (int j = 0; j < 5; j++) begin
          round_re[j] = column_result_re[j];
          round_im[j] = column_result_im[j];
        end
        round_used = 6'b011111;
      end
    endcase
  end

  assign round_valid = !pass_change && ((pass == 2'd1) ? row_valid : result_valid_b);

  logic [15:0] result_re [ROUNDERS];
  logic [15:0] result_im [ROUNDERS];
  logic [ROUNDERS-1:0] clamp_re;
  logic [ROUNDERS-1:0] clamp_im;
  logic [31:0] y [ROUNDERS];

  for (genvar j = 0; j < ROUNDERS; j++) begin : g_round
    round_shift_sat #(.IN_WIDTH(RESULT_WIDTH), .OUT_WIDTH(16)) finish_re (
      .clk      (gated_clk),
      .shift    (pass),
      .x        (round_re[j]),
      .y        (result_re[j]),
      .overflow (clamp_re[j])
    );

    round_shift_sat #(.IN_WIDTH(RESULT_WIDTH), .OUT_WIDTH(16)) finish_im (
      .clk      (gated_clk),
      .shift    (pass),
      .x        (round_im[j]),
      .y        (result_im[j]),
      .overflow (clamp_im[j])
    );

    assign y[j] = {result_im[j], result_re[j]};
  end

  logic        result_valid;
  logic [ROUNDERS-1:0] result_used;
  tag_t        result_tag;
  logic [3:0]  result_column;
  logic [11:0] result_key;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      result_valid <= round_valid;
      overflow <= result_valid && (|((clamp_re | clamp_im) & result_used));
    end
  end

  always_ff @(posedge gated_clk) begin
    result_used <= round_used;
    result_tag <= row_tag;
    result_column <= result_column_b;
    result_key <= result_key_b;
  end

  // pairing into whole words
  logic [31:0] previous [5];
  logic [31:0] first [2];
  logic [31:0] shared;
  logic        previous_full;
  logic        first_full;
  logic        shared_full;
  logic        now_valid [WORD_LANES];
  logic [1:0]  now_q [WORD_LANES];
  logic [4:0]  now_x [WORD_LANES];
  logic [4:0]  now_m [WORD_LANES];
  logic [63:0] now_data [WORD_LANES];
  logic        defer_next;
  logic        deferred_valid;
  logic [1:0]  deferred_q;
  logic [4:0]  deferred_x;

  function automatic logic [5:0] column_point(int k1, logic [3:0] k2);
    int value;
    value = (21 * k1 + 15 * int'(k2)) % 35;
    return 6'(value);
  endfunction

  always_comb begin
    for (int w = 0; w < WORD_LANES; w++) begin
      now_valid[w] = 1'b0;
      now_q[w] = '0;
      now_x[w] = '0;
      now_m[w] = '0;
      now_data[w] = '0;
    end
    defer_next = 1'b0;
    if (result_valid) begin
      case (pass)
        2'd1: begin
          if (result_tag.role == 2'd1) begin
            for (int w = 0; w < 4; w++) begin
              now_valid[w] = 1'b1;
              now_q[w] = 2'(w);
              now_x[w] = result_tag.x;
              now_m[w] = result_tag.m;
              now_data[w] = {y[w], previous[w]};
            end
          end else if (result_tag.role == 2'd2) begin
            for (int w = 0; w < 2; w++) begin
              now_valid[w] = 1'b1;
              now_q[w] = 2'(w);
              now_x[w] = result_tag.x;
              now_m[w] = 5'd17;
              now_data[w] = {y[2 * w + 1], y[2 * w]};
            end
          end
        end
        2'd2: begin
          for (int w = 0; w < 3; w++) begin
            now_valid[w] = 1'b1;
            now_q[w] = result_key[11:10];
            now_x[w] = 5'(result_column) + 5'(9 * w);
            now_m[w] = result_key[4:0];
            now_data[w] = {y[w + 3], y[w]};
          end
        end
        default: begin
          for (int w = 0; w < 5; w++) begin
            logic [5:0] k;
            k = column_point(w, result_column);
            now_q[w] = result_key[11:10];
            now_x[w] = result_key[9:5];
            now_m[w] = k[5:1];
            if (result_column != 4'd0 && k[0]) begin
              now_valid[w] = 1'b1;
              now_data[w] = {y[w], previous[(w + 4) % 5]};
            end else if (result_column == 4'd6 && k == 6'd34) begin
              now_valid[w] = result_key[10];
              now_q[w] = {1'b0, result_key[11]};
              now_m[w] = 5'd17;
              now_data[w] = {y[w], shared};
            end
          end
          defer_next = result_column == 4'd6;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid && pass == 2'd1 && result_tag.role == 2'd0) begin
      for (int w = 0; w < 4; w++) begin
        previous[w] <= y[w];
      end
    end
    if (result_valid && pass == 2'd3) begin
      previous <= y[0:4];
      if (result_column == 4'd0) begin
        first[0] <= y[1];
        first[1] <= y[2];
      end
      for (int w = 0; w < 5; w++) begin
        if (result_column == 4'd6 && column_point(w, result_column) == 6'd34 && !result_key[10]) begin
          shared <= y[w];
        end
      end
      if (result_column == 4'd6) begin
        deferred_q <= result_key[11:10];
        deferred_x <= result_key[9:5];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || !active) begin
      previous_full <= 1'b0;
      first_full <= 1'b0;
      shared_full <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= defer_next;
      if (result_valid && pass == 2'd1) begin
        if (result_tag.role == 2'd0) begin
          previous_full <= 1'b1;
        end else if (result_tag.role == 2'd1) begin
          previous_full <= 1'b0;
        end
      end
      if (result_valid && pass == 2'd3) begin
        previous_full <= result_column != 4'd6;
        if (result_column == 4'd0) begin
          first_full <= 1'b1;
        end else if (result_column == 4'd6) begin
          first_full <= 1'b0;
          shared_full <= !result_key[10];
        end
      end
    end
  end

  // column 6 leaves previous and first in place for one cycle, so the words of k = 20 and 6 are
  // read from there (their partners 21 and 7 came with column 0)
  localparam logic [4:0] DEFERRED_M [2] = '{5'd10, 5'd3};

  for (genvar w = 0; w < WORD_LANES; w++) begin : g_word
    if (w < 2) begin : g_deferred
      assign word_valid[w] = now_valid[w] || deferred_valid;
      assign word_q[w] = deferred_valid ? deferred_q : now_q[w];
      assign word_x[w] = deferred_valid ? deferred_x : now_x[w];
      assign word_m[w] = deferred_valid ? DEFERRED_M[w] : now_m[w];
      assign word_data[w] = deferred_valid ? {first[w], previous[w]} : now_data[w];
    end else begin : g_now
      assign word_valid[w] = now_valid[w];
      assign word_q[w] = now_q[w];
      assign word_x[w] = now_x[w];
      assign word_m[w] = now_m[w];
      assign word_data[w] = now_data[w];
    end
  end

  clock_gate gate (
    .clk       (clk),
    .enable    (rst | active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // checks
  always_ff @(posedge clk) begin
    if (!rst && active) begin
      assert (!(write_row && fire_now && fire_last && fire_slot == row_tag.parity))
        else $error("transpose slot written while its last column leaves");
      assert (!(write_row && rows_written[row_tag.parity] == rows_needed))
        else $error("transpose overflow: group slot %0d is full", row_tag.parity);
      for (int b = 0; b < COLUMNS; b++) begin
        assert (!(early_write[b] && early_full[b]))
          else $error("transpose overflow: bank %0d has no early entry for row %0d", b, arrival);
      end
      if (result_valid && pass == 2'd1) begin
        assert (result_tag.role != 2'd1 || previous_full)
          else $error("pairing: second transform without a first");
        assert (result_tag.role != 2'd0 || !previous_full)
          else $error("pairing overflow: first transform over a held one");
      end
      if (result_valid && pass == 2'd3) begin
        assert ((result_column == 4'd0) != previous_full)
          else $error("pairing: column %0d out of order", result_column);
        assert (result_column != 4'd6 || first_full)
          else $error("pairing: last column without the first");
        assert (result_column != 4'd6 || (shared_full == result_key[10]))
          else $error("pairing: shared word out of order");
      end
      for (int w = 0; w < 2; w++) begin
        assert (!(now_valid[w] && deferred_valid))
          else $error("pairing overflow: word lane %0d taken twice", w);
      end
    end
  end

endmodule
