module row_engine
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,
  input  logic [1:0]  pass,
  input  logic        pass_start,

  input  logic        vector_valid,
  input  logic [31:0] vector [9],

  output logic signed [17:0] four_re [4],
  output logic signed [17:0] four_im [4],
  output logic signed [19:0] row_re [9],
  output logic signed [19:0] row_im [9]
);

  localparam int IN_WIDTH = 16;
  localparam int THREE_WIDTH = IN_WIDTH + DFT3_GROWTH;
  localparam int ROW_WIDTH = IN_WIDTH + DFT9_GROWTH;
  localparam int NINE_STAGES = ROW9_LATENCY - 1;

  logic four_clk;
  logic nine_clk;
  logic seven_clk;

  logic signed [IN_WIDTH-1:0] x_re [9];
  logic signed [IN_WIDTH-1:0] x_im [9];

  for (genvar s = 0; s < 9; s++) begin : g_split
    assign x_re[s] = vector[s][15:0];
    assign x_im[s] = vector[s][31:16];
  end

  // pass 1: 4-point rows

  logic signed [IN_WIDTH-1:0] four_in_re [4];
  logic signed [IN_WIDTH-1:0] four_in_im [4];

  for (genvar s = 0; s < 4; s++) begin : g_four_in
    assign four_in_re[s] = x_re[s];
    assign four_in_im[s] = x_im[s];
  end

  dft4_kernel #(.IN_WIDTH(IN_WIDTH)) four (
    .clk  (four_clk),
    .x_re (four_in_re),
    .x_im (four_in_im),
    .X_re (four_re),
    .X_im (four_im)
  );

  // pass 2: 9-point rows as three 3-point rows b, twiddles W9^(bc) and three 3-point columns c,
  // a row b or a column c a cycle
  logic nine_stage [1:NINE_STAGES];

  always_ff @(posedge nine_clk) begin
    if (rst || pass_start) begin
      for (int k = 1; k <= NINE_STAGES; k++) begin
        nine_stage[k] <= 1'b0;
      end
    end else begin
      nine_stage[1] <= vector_valid;
      for (int k = 2; k <= NINE_STAGES; k++) begin
        nine_stage[k] <= nine_stage[k-1];
      end
    end
  end

  logic signed [IN_WIDTH-1:0] three_in_re [3];
  logic signed [IN_WIDTH-1:0] three_in_im [3];
  logic signed [THREE_WIDTH-1:0] three_re [3];
  logic signed [THREE_WIDTH-1:0] three_im [3];

  always_ff @(posedge nine_clk) begin
    for (int a = 0; a < 3; a++) begin
      if (nine_stage[2]) begin
        three_in_re[a] <= x_re[3 * a + 2];
        three_in_im[a] <= x_im[3 * a + 2];
      end else if (nine_stage[1]) begin
        three_in_re[a] <= x_re[3 * a + 1];
        three_in_im[a] <= x_im[3 * a + 1];
      end else begin
        three_in_re[a] <= x_re[3 * a];
        three_in_im[a] <= x_im[3 * a];
      end
    end
  end

  dft3_kernel #(.IN_WIDTH(IN_WIDTH)) row_three (
    .clk  (nine_clk),
    .x_re (three_in_re),
    .x_im (three_in_im),
    .X_re (three_re),
    .X_im (three_im)
  );

  // twiddles by constants: row 1 turns outputs 1 and 2 by W9^1 and W9^2, row 2 by W9^2 and W9^4, so one
  // W9^2 product serves output 2 of row 1 and output 1 of row 2
  function automatic logic signed [THREE_WIDTH-1:0] turn_re(logic signed [THREE_WIDTH-1:0] re,
                                                            logic signed [THREE_WIDTH-1:0] im, coef_t c, coef_t s);
    logic signed [THREE_WIDTH+COEF_WIDTH:0] cos_part;
    logic signed [THREE_WIDTH+COEF_WIDTH:0] sin_part;
    cos_part = (THREE_WIDTH+COEF_WIDTH+1)'(re) * c + (THREE_WIDTH+COEF_WIDTH+1)'(COEF_HALF);
    sin_part = (THREE_WIDTH+COEF_WIDTH+1)'(im) * s + (THREE_WIDTH+COEF_WIDTH+1)'(COEF_HALF);
    return THREE_WIDTH'((cos_part >>> COEF_FRACTION) + (sin_part >>> COEF_FRACTION));
  endfunction

  function automatic logic signed [THREE_WIDTH-1:0] turn_im(logic signed [THREE_WIDTH-1:0] re,
                                                            logic signed [THREE_WIDTH-1:0] im, coef_t c, coef_t s);
    logic signed [THREE_WIDTH+COEF_WIDTH:0] cos_part;
    logic signed [THREE_WIDTH+COEF_WIDTH:0] sin_part;
    cos_part = (THREE_WIDTH+COEF_WIDTH+1)'(im) * c + (THREE_WIDTH+COEF_WIDTH+1)'(COEF_HALF);
    sin_part = (THREE_WIDTH+COEF_WIDTH+1)'(re) * s + (THREE_WIDTH+COEF_WIDTH+1)'(COEF_HALF);
    return THREE_WIDTH'((cos_part >>> COEF_FRACTION) - (sin_part >>> COEF_FRACTION));
  endfunction

  logic signed [THREE_WIDTH-1:0] shared_re;
  logic signed [THREE_WIDTH-1:0] shared_im;
  logic signed [THREE_WIDTH-1:0] turned_re [3];
  logic signed [THREE_WIDTH-1:0] turned_im [3];

  assign shared_re = nine_stage[5] ? three_re[1] : three_re[2];
  assign shared_im = nine_stage[5] ? three_im[1] : three_im[2];

  always_ff @(posedge nine_clk) begin
    turned_re[0] <= three_re[0];
    turned_im[0] <= three_im[0];
    if (nine_stage[4]) begin
      turned_re[1] <= turn_re(three_re[1], three_im[1], W9_COS[1], W9_SIN[1]);
      turned_im[1] <= turn_im(three_re[1], three_im[1], W9_COS[1], W9_SIN[1]);
      turned_re[2] <= turn_re(shared_re, shared_im, W9_COS[2], W9_SIN[2]);
      turned_im[2] <= turn_im(shared_re, shared_im, W9_COS[2], W9_SIN[2]);
    end else if (nine_stage[5]) begin
      turned_re[1] <= turn_re(shared_re, shared_im, W9_COS[2], W9_SIN[2]);
      turned_im[1] <= turn_im(shared_re, shared_im, W9_COS[2], W9_SIN[2]);
      turned_re[2] <= turn_re(three_re[2], three_im[2], W9_COS[4], W9_SIN[4]);
      turned_im[2] <= turn_im(three_re[2], three_im[2], W9_COS[4], W9_SIN[4]);
    end else begin
      turned_re[1] <= three_re[1];
      turned_im[1] <= three_im[1];
      turned_re[2] <= three_re[2];
      turned_im[2] <= three_im[2];
    end
  end

  // turned row b, held until its columns are taken
  logic signed [THREE_WIDTH-1:0] held_re [3][3];
  logic signed [THREE_WIDTH-1:0] held_im [3][3];

  always_ff @(posedge nine_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (nine_stage[4]) begin
        held_re[0][c] <= turned_re[c];
        held_im[0][c] <= turned_im[c];
      end
      if (nine_stage[5]) begin
        held_re[1][c] <= turned_re[c];
        held_im[1][c] <= turned_im[c];
      end
      if (nine_stage[6]) begin
        held_re[2][c] <= turned_re[c];
        held_im[2][c] <= turned_im[c];
      end
    end
  end

  // column c = 0 takes row 2 as it is turned
  logic signed [THREE_WIDTH-1:0] column_in_re [3];
  logic signed [THREE_WIDTH-1:0] column_in_im [3];
  logic signed [ROW_WIDTH-1:0] column_re [3];
  logic signed [ROW_WIDTH-1:0] column_im [3];

  always_ff @(posedge nine_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (nine_stage[8]) begin
        column_in_re[b] <= held_re[b][2];
        column_in_im[b] <= held_im[b][2];
      end else if (nine_stage[7]) begin
        column_in_re[b] <= held_re[b][1];
        column_in_im[b] <= held_im[b][1];
      end else begin
        column_in_re[b] <= held_re[b][0];
        column_in_im[b] <= held_im[b][0];
      end
    end
    if (nine_stage[8]) begin
      column_in_re[2] <= held_re[2][2];
      column_in_im[2] <= held_im[2][2];
    end else if (nine_stage[7]) begin
      column_in_re[2] <= held_re[2][1];
      column_in_im[2] <= held_im[2][1];
    end else begin
      column_in_re[2] <= turned_re[0];
      column_in_im[2] <= turned_im[0];
    end
  end

  dft3_kernel #(.IN_WIDTH(THREE_WIDTH)) column_three (
    .clk  (nine_clk),
    .x_re (column_in_re),
    .x_im (column_in_im),
    .X_re (column_re),
    .X_im (column_im)
  );

  // columns 0 and 1 wait for column 2, so that the row leaves whole
  logic signed [ROW_WIDTH-1:0] nine_held_re [2][3];
  logic signed [ROW_WIDTH-1:0] nine_held_im [2][3];

  always_ff @(posedge nine_clk) begin
    for (int d = 0; d < 3; d++) begin
      if (nine_stage[9]) begin
        nine_held_re[0][d] <= column_re[d];
        nine_held_im[0][d] <= column_im[d];
      end
      if (nine_stage[10]) begin
        nine_held_re[1][d] <= column_re[d];
        nine_held_im[1][d] <= column_im[d];
      end
    end
  end

  // pass 3: 7-point rows whole in one cycle, because their constant products cost less than general
  // products shared over the row
  logic signed [IN_WIDTH-1:0] seven_in_re [7];
  logic signed [IN_WIDTH-1:0] seven_in_im [7];
  logic signed [ROW_WIDTH-1:0] seven_re [7];
  logic signed [ROW_WIDTH-1:0] seven_im [7];

  for (genvar s = 0; s < 7; s++) begin : g_seven_in
    assign seven_in_re[s] = x_re[s];
    assign seven_in_im[s] = x_im[s];
  end

  dft7_kernel #(.IN_WIDTH(IN_WIDTH)) seven (
    .clk  (seven_clk),
    .x_re (seven_in_re),
    .x_im (seven_in_im),
    .X_re (seven_re),
    .X_im (seven_im)
  );

  // whole rows, output d of column c is X[c + 3d]
  for (genvar c = 0; c < 3; c++) begin : g_row
    for (genvar d = 0; d < 3; d++) begin : g_point
      if (c < 2 && c + 3 * d < 7) begin : g_shared
        assign row_re[c + 3 * d] = (pass == 2'd3) ? seven_re[c + 3 * d] : nine_held_re[c][d];
        assign row_im[c + 3 * d] = (pass == 2'd3) ? seven_im[c + 3 * d] : nine_held_im[c][d];
      end else if (c < 2) begin : g_held
        assign row_re[c + 3 * d] = nine_held_re[c][d];
        assign row_im[c + 3 * d] = nine_held_im[c][d];
      end else if (c + 3 * d < 7) begin : g_last_shared
        assign row_re[c + 3 * d] = (pass == 2'd3) ? seven_re[c + 3 * d] : column_re[d];
        assign row_im[c + 3 * d] = (pass == 2'd3) ? seven_im[c + 3 * d] : column_im[d];
      end else begin : g_last
        assign row_re[c + 3 * d] = column_re[d];
        assign row_im[c + 3 * d] = column_im[d];
      end
    end
  end

  // a gate for each part, clocked in reset, at every pass start and in its own passes
  clock_gate four_gate (
    .clk       (clk),
    .enable    (rst | pass_start | (active & pass == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (four_clk)
  );

  clock_gate nine_gate (
    .clk       (clk),
    .enable    (rst | pass_start | (active & pass == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (nine_clk)
  );

  clock_gate seven_gate (
    .clk       (clk),
    .enable    (rst | pass_start | (active & pass == 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (seven_clk)
  );

  // checks
  always_ff @(posedge clk) begin
    if (!rst && active && vector_valid) begin
      if (pass == 2'd2) begin
        for (int k = 1; k < ROW9_INTERVAL; k++) begin
          assert (!nine_stage[k])
            else $error("row engine: 9-point rows %0d cycles apart", k);
        end
      end
    end
  end

endmodule
