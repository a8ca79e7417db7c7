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
  localparam int PAIR_WIDTH = IN_WIDTH + 1;
  localparam int SUM_WIDTH = IN_WIDTH + 3;
  localparam int TERM_WIDTH = IN_WIDTH + 2;
  localparam int PRODUCTS = 8;
  localparam int NINE_STAGES = ROW9_LATENCY - 1;
  localparam int SEVEN_STAGES = 3;

  logic four_clk;
  logic nine_clk;
  logic seven_clk;
  logic product_clk;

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

  // output c = 0 never turns, it waits for the products of c = 1 and 2
  logic signed [THREE_WIDTH-1:0] straight_re [3];
  logic signed [THREE_WIDTH-1:0] straight_im [3];

  always_ff @(posedge nine_clk) begin
    straight_re[0] <= three_re[0];
    straight_im[0] <= three_im[0];
    for (int k = 1; k < 3; k++) begin
      straight_re[k] <= straight_re[k-1];
      straight_im[k] <= straight_im[k-1];
    end
  end

  // pass 3: 7-point operands, products by cosine terms first, then sine terms

  logic signed [PAIR_WIDTH-1:0] pair_sum_re [1:3];
  logic signed [PAIR_WIDTH-1:0] pair_sum_im [1:3];
  logic signed [PAIR_WIDTH-1:0] pair_diff_re [1:3];
  logic signed [PAIR_WIDTH-1:0] pair_diff_im [1:3];
  logic signed [SUM_WIDTH-1:0] total_re;
  logic signed [SUM_WIDTH-1:0] total_im;
  logic signed [SUM_WIDTH-1:0] seven_operand_re [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] seven_operand_im [PRODUCTS];
  logic signed [ROW_WIDTH-1:0] dc_next_re;
  logic signed [ROW_WIDTH-1:0] dc_next_im;

  always_comb begin
    for (int n = 1; n <= 3; n++) begin
      pair_sum_re[n] = PAIR_WIDTH'(x_re[n]) + PAIR_WIDTH'(x_re[7-n]);
      pair_sum_im[n] = PAIR_WIDTH'(x_im[n]) + PAIR_WIDTH'(x_im[7-n]);
      pair_diff_re[n] = PAIR_WIDTH'(x_re[n]) - PAIR_WIDTH'(x_re[7-n]);
      pair_diff_im[n] = PAIR_WIDTH'(x_im[n]) - PAIR_WIDTH'(x_im[7-n]);
    end
    total_re = SUM_WIDTH'(pair_sum_re[1]) + SUM_WIDTH'(pair_sum_re[2]) + SUM_WIDTH'(pair_sum_re[3]);
    total_im = SUM_WIDTH'(pair_sum_im[1]) + SUM_WIDTH'(pair_sum_im[2]) + SUM_WIDTH'(pair_sum_im[3]);
    dc_next_re = ROW_WIDTH'(x_re[0]) + ROW_WIDTH'(total_re);
    dc_next_im = ROW_WIDTH'(x_im[0]) + ROW_WIDTH'(total_im);
    seven_operand_re[0] = total_re;
    seven_operand_im[0] = total_im;
    seven_operand_re[1] = SUM_WIDTH'(pair_sum_re[1]) - SUM_WIDTH'(pair_sum_re[3]);
    seven_operand_im[1] = SUM_WIDTH'(pair_sum_im[1]) - SUM_WIDTH'(pair_sum_im[3]);
    seven_operand_re[2] = SUM_WIDTH'(pair_sum_re[2]) - SUM_WIDTH'(pair_sum_re[3]);
    seven_operand_im[2] = SUM_WIDTH'(pair_sum_im[2]) - SUM_WIDTH'(pair_sum_im[3]);
    seven_operand_re[3] = SUM_WIDTH'(pair_sum_re[1]) - SUM_WIDTH'(pair_sum_re[2]);
    seven_operand_im[3] = SUM_WIDTH'(pair_sum_im[1]) - SUM_WIDTH'(pair_sum_im[2]);
    seven_operand_re[4] = SUM_WIDTH'(pair_diff_re[1]) + SUM_WIDTH'(pair_diff_re[2]) - SUM_WIDTH'(pair_diff_re[3]);
    seven_operand_im[4] = SUM_WIDTH'(pair_diff_im[1]) + SUM_WIDTH'(pair_diff_im[2]) - SUM_WIDTH'(pair_diff_im[3]);
    seven_operand_re[5] = SUM_WIDTH'(pair_diff_re[1]) + SUM_WIDTH'(pair_diff_re[3]);
    seven_operand_im[5] = SUM_WIDTH'(pair_diff_im[1]) + SUM_WIDTH'(pair_diff_im[3]);
    seven_operand_re[6] = SUM_WIDTH'(pair_diff_re[2]) + SUM_WIDTH'(pair_diff_re[3]);
    seven_operand_im[6] = SUM_WIDTH'(pair_diff_im[2]) + SUM_WIDTH'(pair_diff_im[3]);
    seven_operand_re[7] = SUM_WIDTH'(pair_diff_re[1]) - SUM_WIDTH'(pair_diff_re[2]);
    seven_operand_im[7] = SUM_WIDTH'(pair_diff_im[1]) - SUM_WIDTH'(pair_diff_im[2]);
  end

  logic seven_stage [1:SEVEN_STAGES];

  always_ff @(posedge seven_clk) begin
    if (rst || pass_start) begin
      for (int k = 1; k <= SEVEN_STAGES; k++) begin
        seven_stage[k] <= 1'b0;
      end
    end else begin
      seven_stage[1] <= vector_valid;
      for (int k = 2; k <= SEVEN_STAGES; k++) begin
        seven_stage[k] <= seven_stage[k-1];
      end
    end
  end

  // shared products: pass 2 turns outputs c = 1 and 2 of row b by W9^(bc), four real products each;
  // pass 3 takes four 7-point operands a cycle, a real and an imaginary product each
  logic signed [SUM_WIDTH-1:0] operand_next [PRODUCTS];
  coef_t coef_next [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] operand [PRODUCTS];
  coef_t coef [PRODUCTS];
  logic signed [SUM_WIDTH:0] product [PRODUCTS];

  always_comb begin
    if (pass == 2'd3) begin
      for (int k = 0; k < 4; k++) begin
        if (seven_stage[1]) begin
          operand_next[2 * k] = seven_operand_re[k + 4];
          operand_next[2 * k + 1] = seven_operand_im[k + 4];
          coef_next[2 * k] = DFT7_WINOGRAD[k + 4];
          coef_next[2 * k + 1] = DFT7_WINOGRAD[k + 4];
        end else begin
          operand_next[2 * k] = seven_operand_re[k];
          operand_next[2 * k + 1] = seven_operand_im[k];
          coef_next[2 * k] = DFT7_WINOGRAD[k];
          coef_next[2 * k + 1] = DFT7_WINOGRAD[k];
        end
      end
    end else begin
      for (int c = 1; c < 3; c++) begin
        int exponent;
        exponent = nine_stage[5] ? 2 * c : (nine_stage[4] ? c : 0);
        operand_next[4 * c - 4] = SUM_WIDTH'(three_re[c]);
        operand_next[4 * c - 3] = SUM_WIDTH'(three_im[c]);
        operand_next[4 * c - 2] = SUM_WIDTH'(three_im[c]);
        operand_next[4 * c - 1] = SUM_WIDTH'(three_re[c]);
        coef_next[4 * c - 4] = W9_COS[exponent];
        coef_next[4 * c - 3] = W9_SIN[exponent];
        coef_next[4 * c - 2] = W9_COS[exponent];
        coef_next[4 * c - 1] = W9_SIN[exponent];
      end
    end
  end

  always_ff @(posedge product_clk) begin
    for (int j = 0; j < PRODUCTS; j++) begin
      operand[j] <= operand_next[j];
      coef[j] <= coef_next[j];
    end
  end

  for (genvar j = 0; j < PRODUCTS; j++) begin : g_product
    rounded_product #(.WIDTH(SUM_WIDTH)) multiply (
      .clk     (product_clk),
      .operand (operand[j]),
      .coef    (coef[j]),
      .product (product[j])
    );
  end

  // pass 2: turned row b, held until its columns are taken
  logic signed [THREE_WIDTH-1:0] turned_re [3];
  logic signed [THREE_WIDTH-1:0] turned_im [3];
  logic signed [THREE_WIDTH-1:0] held_re [3][3];
  logic signed [THREE_WIDTH-1:0] held_im [3][3];

  assign turned_re[0] = straight_re[2];
  assign turned_im[0] = straight_im[2];

  for (genvar c = 1; c < 3; c++) begin : g_turned
    assign turned_re[c] = THREE_WIDTH'(product[4 * c - 4] + product[4 * c - 3]);
    assign turned_im[c] = THREE_WIDTH'(product[4 * c - 2] - product[4 * c - 1]);
  end

  always_ff @(posedge nine_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (nine_stage[6]) begin
        held_re[0][c] <= turned_re[c];
        held_im[0][c] <= turned_im[c];
      end
      if (nine_stage[7]) begin
        held_re[1][c] <= turned_re[c];
        held_im[1][c] <= turned_im[c];
      end
      if (nine_stage[8]) begin
        held_re[2][c] <= turned_re[c];
        held_im[2][c] <= turned_im[c];
      end
    end
  end

  // column c = 0 takes row 2 as it leaves the products
  logic signed [THREE_WIDTH-1:0] column_in_re [3];
  logic signed [THREE_WIDTH-1:0] column_in_im [3];
  logic signed [ROW_WIDTH-1:0] column_re [3];
  logic signed [ROW_WIDTH-1:0] column_im [3];

  always_ff @(posedge nine_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (nine_stage[10]) begin
        column_in_re[b] <= held_re[b][2];
        column_in_im[b] <= held_im[b][2];
      end else if (nine_stage[9]) begin
        column_in_re[b] <= held_re[b][1];
        column_in_im[b] <= held_im[b][1];
      end else begin
        column_in_re[b] <= held_re[b][0];
        column_in_im[b] <= held_im[b][0];
      end
    end
    if (nine_stage[10]) begin
      column_in_re[2] <= held_re[2][2];
      column_in_im[2] <= held_im[2][2];
    end else if (nine_stage[9]) begin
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
      if (nine_stage[11]) begin
        nine_held_re[0][d] <= column_re[d];
        nine_held_im[0][d] <= column_im[d];
      end
      if (nine_stage[12]) begin
        nine_held_re[1][d] <= column_re[d];
        nine_held_im[1][d] <= column_im[d];
      end
    end
  end

  // pass 3: cosine terms wait a cycle for the sine products, and the dc sum joins the first one
  // exactly, because it is a whole multiple of the rounding step
  logic signed [ROW_WIDTH-1:0] dc_first_re;
  logic signed [ROW_WIDTH-1:0] dc_first_im;
  logic signed [ROW_WIDTH-1:0] dc_re;
  logic signed [ROW_WIDTH-1:0] dc_im;
  logic signed [TERM_WIDTH-1:0] cosine_re [4];
  logic signed [TERM_WIDTH-1:0] cosine_im [4];

  always_ff @(posedge seven_clk) begin
    if (vector_valid) begin
      dc_first_re <= dc_next_re;
      dc_first_im <= dc_next_im;
    end
    if (seven_stage[2]) begin
      dc_re <= dc_first_re;
      dc_im <= dc_first_im;
    end
    if (seven_stage[3]) begin
      cosine_re[0] <= TERM_WIDTH'(dc_re + ROW_WIDTH'(product[0]));
      cosine_im[0] <= TERM_WIDTH'(dc_im + ROW_WIDTH'(product[1]));
      for (int p = 1; p < 4; p++) begin
        cosine_re[p] <= TERM_WIDTH'(product[2 * p]);
        cosine_im[p] <= TERM_WIDTH'(product[2 * p + 1]);
      end
    end
  end

  logic signed [TERM_WIDTH-1:0] term_re [PRODUCTS];
  logic signed [TERM_WIDTH-1:0] term_im [PRODUCTS];
  logic signed [ROW_WIDTH-1:0] cos_re [1:3];
  logic signed [ROW_WIDTH-1:0] cos_im [1:3];
  logic signed [ROW_WIDTH-1:0] sin_re [1:3];
  logic signed [ROW_WIDTH-1:0] sin_im [1:3];
  logic signed [ROW_WIDTH-1:0] seven_re [7];
  logic signed [ROW_WIDTH-1:0] seven_im [7];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      term_re[p] = cosine_re[p];
      term_im[p] = cosine_im[p];
    end
    for (int p = 4; p < PRODUCTS; p++) begin
      term_re[p] = TERM_WIDTH'(product[2 * p - 8]);
      term_im[p] = TERM_WIDTH'(product[2 * p - 7]);
    end
    cos_re[1] = ROW_WIDTH'(term_re[0]) + ROW_WIDTH'(term_re[1]) + ROW_WIDTH'(term_re[3]);
    cos_im[1] = ROW_WIDTH'(term_im[0]) + ROW_WIDTH'(term_im[1]) + ROW_WIDTH'(term_im[3]);
    cos_re[2] = ROW_WIDTH'(term_re[0]) - ROW_WIDTH'(term_re[2]) - ROW_WIDTH'(term_re[3]);
    cos_im[2] = ROW_WIDTH'(term_im[0]) - ROW_WIDTH'(term_im[2]) - ROW_WIDTH'(term_im[3]);
    cos_re[3] = ROW_WIDTH'(term_re[0]) - ROW_WIDTH'(term_re[1]) + ROW_WIDTH'(term_re[2]);
    cos_im[3] = ROW_WIDTH'(term_im[0]) - ROW_WIDTH'(term_im[1]) + ROW_WIDTH'(term_im[2]);
    sin_re[1] = ROW_WIDTH'(term_re[4]) + ROW_WIDTH'(term_re[5]) + ROW_WIDTH'(term_re[7]);
    sin_im[1] = ROW_WIDTH'(term_im[4]) + ROW_WIDTH'(term_im[5]) + ROW_WIDTH'(term_im[7]);
    sin_re[2] = ROW_WIDTH'(term_re[4]) - ROW_WIDTH'(term_re[6]) - ROW_WIDTH'(term_re[7]);
    sin_im[2] = ROW_WIDTH'(term_im[4]) - ROW_WIDTH'(term_im[6]) - ROW_WIDTH'(term_im[7]);
    sin_re[3] = ROW_WIDTH'(term_re[5]) - ROW_WIDTH'(term_re[4]) - ROW_WIDTH'(term_re[6]);
    sin_im[3] = ROW_WIDTH'(term_im[5]) - ROW_WIDTH'(term_im[4]) - ROW_WIDTH'(term_im[6]);
  end

  always_ff @(posedge seven_clk) begin
    seven_re[0] <= dc_re;
    seven_im[0] <= dc_im;
    for (int k = 1; k <= 3; k++) begin
      seven_re[k] <= cos_re[k] + sin_im[k];
      seven_im[k] <= cos_im[k] - sin_re[k];
      seven_re[7-k] <= cos_re[k] - sin_im[k];
      seven_im[7-k] <= cos_im[k] + sin_re[k];
    end
  end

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

  clock_gate product_gate (
    .clk       (clk),
    .enable    (rst | pass_start | (active & pass[1])),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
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
      if (pass == 2'd3) begin
        for (int k = 1; k < ROW7_INTERVAL; k++) begin
          assert (!seven_stage[k])
            else $error("row engine: 7-point rows %0d cycles apart", k);
        end
      end
    end
  end

endmodule
