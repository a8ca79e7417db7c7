module dft5_kernel
  import lane_pkg::*;
#(
  parameter int IN_WIDTH = 16,
  localparam int OUT_WIDTH = IN_WIDTH + DFT5_GROWTH
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  x_re [5],
  input  logic signed [IN_WIDTH-1:0]  x_im [5],
  output logic signed [OUT_WIDTH-1:0] X_re [5],
  output logic signed [OUT_WIDTH-1:0] X_im [5]
);

  localparam int PRODUCTS = 5;
  localparam int PAIR_WIDTH = IN_WIDTH + 1;
  localparam int SUM_WIDTH = IN_WIDTH + 2;
  localparam int LOW_WIDTH = SUM_WIDTH + 1;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 10;
  localparam int TERM_WIDTH = SUM_WIDTH;
  localparam int ROUND_HALF = 1 << (COEF_FRACTION - 1);

  // the low half of a product with the rounding step, shifted down by COEF_SPLIT
  function automatic logic signed [LOW_WIDTH-1:0] product_low(logic signed [SUM_WIDTH-1:0] value, coef_t c);
    return LOW_WIDTH'((PRODUCT_WIDTH'(value) * coef_low(c) + PRODUCT_WIDTH'(ROUND_HALF)) >>> COEF_SPLIT);
  endfunction

  // the high half added to the low half, plus a multiple of the rounding step
  function automatic logic signed [TERM_WIDTH-1:0] product_term(logic signed [SUM_WIDTH-1:0] value, coef_t c,
                                                                logic signed [LOW_WIDTH-1:0] low,
                                                                logic signed [OUT_WIDTH-1:0] offset);
    logic signed [PRODUCT_WIDTH-1:0] total;
    total = PRODUCT_WIDTH'(value) * coef_high(c) + PRODUCT_WIDTH'(low) + (PRODUCT_WIDTH'(offset) <<< COEF_SPLIT);
    return TERM_WIDTH'(total >>> (COEF_FRACTION - COEF_SPLIT));
  endfunction

  // stage 1: multiplier operands
  logic signed [PAIR_WIDTH-1:0] pair_sum_re [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_sum_im [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_diff_re [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_diff_im [1:2];

  always_comb begin
    for (int n = 1; n <= 2; n++) begin
      pair_sum_re[n] = PAIR_WIDTH'(x_re[n]) + PAIR_WIDTH'(x_re[5-n]);
      pair_sum_im[n] = PAIR_WIDTH'(x_im[n]) + PAIR_WIDTH'(x_im[5-n]);
      pair_diff_re[n] = PAIR_WIDTH'(x_re[n]) - PAIR_WIDTH'(x_re[5-n]);
      pair_diff_im[n] = PAIR_WIDTH'(x_im[n]) - PAIR_WIDTH'(x_im[5-n]);
    end
  end

  logic signed [IN_WIDTH-1:0] first_re;
  logic signed [IN_WIDTH-1:0] first_im;
  logic signed [SUM_WIDTH-1:0] operand_re [1:2][PRODUCTS];
  logic signed [SUM_WIDTH-1:0] operand_im [1:2][PRODUCTS];

  always_ff @(posedge clk) begin
    first_re <= x_re[0];
    first_im <= x_im[0];
    operand_re[1][0] <= SUM_WIDTH'(pair_sum_re[1]) + SUM_WIDTH'(pair_sum_re[2]);
    operand_im[1][0] <= SUM_WIDTH'(pair_sum_im[1]) + SUM_WIDTH'(pair_sum_im[2]);
    operand_re[1][1] <= SUM_WIDTH'(pair_sum_re[1]) - SUM_WIDTH'(pair_sum_re[2]);
    operand_im[1][1] <= SUM_WIDTH'(pair_sum_im[1]) - SUM_WIDTH'(pair_sum_im[2]);
    operand_re[1][2] <= SUM_WIDTH'(pair_diff_re[1]) - SUM_WIDTH'(pair_diff_re[2]);
    operand_im[1][2] <= SUM_WIDTH'(pair_diff_im[1]) - SUM_WIDTH'(pair_diff_im[2]);
    operand_re[1][3] <= SUM_WIDTH'(pair_diff_re[2]);
    operand_im[1][3] <= SUM_WIDTH'(pair_diff_im[2]);
    operand_re[1][4] <= SUM_WIDTH'(pair_diff_re[1]);
    operand_im[1][4] <= SUM_WIDTH'(pair_diff_im[1]);
  end

  // stage 2: dc sum and low halves of the products
  logic signed [OUT_WIDTH-1:0] dc_re [2:3];
  logic signed [OUT_WIDTH-1:0] dc_im [2:3];
  logic signed [LOW_WIDTH-1:0] low_re [PRODUCTS];
  logic signed [LOW_WIDTH-1:0] low_im [PRODUCTS];

  always_ff @(posedge clk) begin
    dc_re[2] <= OUT_WIDTH'(first_re) + OUT_WIDTH'(operand_re[1][0]);
    dc_im[2] <= OUT_WIDTH'(first_im) + OUT_WIDTH'(operand_im[1][0]);
    operand_re[2] <= operand_re[1];
    operand_im[2] <= operand_im[1];
    for (int p = 0; p < PRODUCTS; p++) begin
      low_re[p] <= product_low(operand_re[1][p], DFT5_WINOGRAD[p]);
      low_im[p] <= product_low(operand_im[1][p], DFT5_WINOGRAD[p]);
    end
  end

  // stage 3: rounded products, the dc sum joins the first one exactly
  // because it is a whole multiple of the rounding step
  logic signed [TERM_WIDTH-1:0] term_re [PRODUCTS];
  logic signed [TERM_WIDTH-1:0] term_im [PRODUCTS];

  always_ff @(posedge clk) begin
    dc_re[3] <= dc_re[2];
    dc_im[3] <= dc_im[2];
    for (int p = 0; p < PRODUCTS; p++) begin
      term_re[p] <= product_term(operand_re[2][p], DFT5_WINOGRAD[p], low_re[p], (p == 0) ? dc_re[2] : '0);
      term_im[p] <= product_term(operand_im[2][p], DFT5_WINOGRAD[p], low_im[p], (p == 0) ? dc_im[2] : '0);
    end
  end

  // stage 4: cosine sums A, sine sums B and the conjugate pairs
  logic signed [OUT_WIDTH-1:0] cos_re [1:2];
  logic signed [OUT_WIDTH-1:0] cos_im [1:2];
  logic signed [OUT_WIDTH-1:0] sin_re [1:2];
  logic signed [OUT_WIDTH-1:0] sin_im [1:2];

  always_comb begin
    cos_re[1] = OUT_WIDTH'(term_re[0]) + OUT_WIDTH'(term_re[1]);
    cos_im[1] = OUT_WIDTH'(term_im[0]) + OUT_WIDTH'(term_im[1]);
    cos_re[2] = OUT_WIDTH'(term_re[0]) - OUT_WIDTH'(term_re[1]);
    cos_im[2] = OUT_WIDTH'(term_im[0]) - OUT_WIDTH'(term_im[1]);
    sin_re[1] = OUT_WIDTH'(term_re[2]) + OUT_WIDTH'(term_re[3]);
    sin_im[1] = OUT_WIDTH'(term_im[2]) + OUT_WIDTH'(term_im[3]);
    sin_re[2] = OUT_WIDTH'(term_re[2]) - OUT_WIDTH'(term_re[4]);
    sin_im[2] = OUT_WIDTH'(term_im[2]) - OUT_WIDTH'(term_im[4]);
  end

  always_ff @(posedge clk) begin
    X_re[0] <= dc_re[3];
    X_im[0] <= dc_im[3];
    for (int k = 1; k <= 2; k++) begin
      X_re[k] <= cos_re[k] + sin_im[k];
      X_im[k] <= cos_im[k] - sin_re[k];
      X_re[5-k] <= cos_re[k] - sin_im[k];
      X_im[5-k] <= cos_im[k] + sin_re[k];
    end
  end

endmodule
