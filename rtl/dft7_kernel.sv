module dft7_kernel
  import lane_pkg::*;
#(
  parameter int IN_WIDTH = 16,
  localparam int OUT_WIDTH = IN_WIDTH + DFT7_GROWTH
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  x_re [7],
  input  logic signed [IN_WIDTH-1:0]  x_im [7],
  output logic signed [OUT_WIDTH-1:0] X_re [7],
  output logic signed [OUT_WIDTH-1:0] X_im [7]
);

  localparam int POINTS = 7;
  localparam int HALF = (POINTS - 1) / 2;
  localparam int SUM_WIDTH = IN_WIDTH + 1;
  localparam int LOW_WIDTH = SUM_WIDTH + 1;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 8;
  localparam int TERM_WIDTH = SUM_WIDTH + 1;
  localparam int ACC_WIDTH = OUT_WIDTH - 1;
  localparam int ROUND_HALF = 1 << (COEF_FRACTION - 1);

  // the low half of a product with the rounding step, shifted down by COEF_SPLIT
  function automatic logic signed [LOW_WIDTH-1:0] product_low(logic signed [SUM_WIDTH-1:0] value, coef_t c);
    return LOW_WIDTH'((PRODUCT_WIDTH'(value) * coef_low(c) + PRODUCT_WIDTH'(ROUND_HALF)) >>> COEF_SPLIT);
  endfunction

  // the high half added to the low half, plus a multiple of the rounding step
  function automatic logic signed [TERM_WIDTH-1:0] product_term(logic signed [SUM_WIDTH-1:0] value, coef_t c,
                                                                logic signed [LOW_WIDTH-1:0] low,
                                                                logic signed [IN_WIDTH-1:0] offset);
    logic signed [PRODUCT_WIDTH-1:0] total;
    total = PRODUCT_WIDTH'(value) * coef_high(c) + PRODUCT_WIDTH'(low) + (PRODUCT_WIDTH'(offset) <<< COEF_SPLIT);
    return TERM_WIDTH'(total >>> (COEF_FRACTION - COEF_SPLIT));
  endfunction

  // stage 1: symmetric sums and differences
  logic signed [IN_WIDTH-1:0] first_re [1:2];
  logic signed [IN_WIDTH-1:0] first_im [1:2];
  logic signed [SUM_WIDTH-1:0] sum_re [1:2][1:HALF];
  logic signed [SUM_WIDTH-1:0] sum_im [1:2][1:HALF];
  logic signed [SUM_WIDTH-1:0] diff_re [1:2][1:HALF];
  logic signed [SUM_WIDTH-1:0] diff_im [1:2][1:HALF];

  always_ff @(posedge clk) begin
    first_re[1] <= x_re[0];
    first_im[1] <= x_im[0];
    for (int n = 1; n <= HALF; n++) begin
      sum_re[1][n] <= SUM_WIDTH'(x_re[n]) + SUM_WIDTH'(x_re[POINTS-n]);
      sum_im[1][n] <= SUM_WIDTH'(x_im[n]) + SUM_WIDTH'(x_im[POINTS-n]);
      diff_re[1][n] <= SUM_WIDTH'(x_re[n]) - SUM_WIDTH'(x_re[POINTS-n]);
      diff_im[1][n] <= SUM_WIDTH'(x_im[n]) - SUM_WIDTH'(x_im[POINTS-n]);
    end
  end

  // stage 2: dc sum and low halves of the products
  logic signed [OUT_WIDTH-1:0] dc_sum_re;
  logic signed [OUT_WIDTH-1:0] dc_sum_im;

  always_comb begin
    dc_sum_re = OUT_WIDTH'(first_re[1]);
    dc_sum_im = OUT_WIDTH'(first_im[1]);
    for (int n = 1; n <= HALF; n++) begin
      dc_sum_re += OUT_WIDTH'(sum_re[1][n]);
      dc_sum_im += OUT_WIDTH'(sum_im[1][n]);
    end
  end

  logic signed [OUT_WIDTH-1:0] dc_re [2:DFT7_LATENCY-1];
  logic signed [OUT_WIDTH-1:0] dc_im [2:DFT7_LATENCY-1];
  logic signed [LOW_WIDTH-1:0] cos_low_re [1:HALF][1:HALF];
  logic signed [LOW_WIDTH-1:0] cos_low_im [1:HALF][1:HALF];
  logic signed [LOW_WIDTH-1:0] sin_low_re [1:HALF][1:HALF];
  logic signed [LOW_WIDTH-1:0] sin_low_im [1:HALF][1:HALF];

  always_ff @(posedge clk) begin
    dc_re[2] <= dc_sum_re;
    dc_im[2] <= dc_sum_im;
    first_re[2] <= first_re[1];
    first_im[2] <= first_im[1];
    sum_re[2] <= sum_re[1];
    sum_im[2] <= sum_im[1];
    diff_re[2] <= diff_re[1];
    diff_im[2] <= diff_im[1];
    for (int k = 1; k <= HALF; k++) begin
      for (int n = 1; n <= HALF; n++) begin
        cos_low_re[k][n] <= product_low(sum_re[1][n], DFT7_COS[(n*k) % POINTS]);
        cos_low_im[k][n] <= product_low(sum_im[1][n], DFT7_COS[(n*k) % POINTS]);
        sin_low_re[k][n] <= product_low(diff_re[1][n], DFT7_SIN[(n*k) % POINTS]);
        sin_low_im[k][n] <= product_low(diff_im[1][n], DFT7_SIN[(n*k) % POINTS]);
      end
    end
  end

  // stage 3: rounded products, x0 joins the first cosine product exactly
  // because it is a whole multiple of the rounding step
  logic signed [TERM_WIDTH-1:0] cos_term_re [1:HALF][1:HALF];
  logic signed [TERM_WIDTH-1:0] cos_term_im [1:HALF][1:HALF];
  logic signed [TERM_WIDTH-1:0] sin_term_re [1:HALF][1:HALF];
  logic signed [TERM_WIDTH-1:0] sin_term_im [1:HALF][1:HALF];

  always_ff @(posedge clk) begin
    dc_re[3] <= dc_re[2];
    dc_im[3] <= dc_im[2];
    for (int k = 1; k <= HALF; k++) begin
      for (int n = 1; n <= HALF; n++) begin
        cos_term_re[k][n] <= product_term(sum_re[2][n], DFT7_COS[(n*k) % POINTS], cos_low_re[k][n], (n == 1) ? first_re[2] : '0);
        cos_term_im[k][n] <= product_term(sum_im[2][n], DFT7_COS[(n*k) % POINTS], cos_low_im[k][n], (n == 1) ? first_im[2] : '0);
        sin_term_re[k][n] <= product_term(diff_re[2][n], DFT7_SIN[(n*k) % POINTS], sin_low_re[k][n], '0);
        sin_term_im[k][n] <= product_term(diff_im[2][n], DFT7_SIN[(n*k) % POINTS], sin_low_im[k][n], '0);
      end
    end
  end

  // stage 4: cosine sums A and sine sums B
  logic signed [ACC_WIDTH-1:0] cos_acc_re [1:HALF];
  logic signed [ACC_WIDTH-1:0] cos_acc_im [1:HALF];
  logic signed [ACC_WIDTH-1:0] sin_acc_re [1:HALF];
  logic signed [ACC_WIDTH-1:0] sin_acc_im [1:HALF];

  always_comb begin
    for (int k = 1; k <= HALF; k++) begin
      cos_acc_re[k] = '0;
      cos_acc_im[k] = '0;
      sin_acc_re[k] = '0;
      sin_acc_im[k] = '0;
      for (int n = 1; n <= HALF; n++) begin
        cos_acc_re[k] += ACC_WIDTH'(cos_term_re[k][n]);
        cos_acc_im[k] += ACC_WIDTH'(cos_term_im[k][n]);
        sin_acc_re[k] += ACC_WIDTH'(sin_term_re[k][n]);
        sin_acc_im[k] += ACC_WIDTH'(sin_term_im[k][n]);
      end
    end
  end

  logic signed [ACC_WIDTH-1:0] cos_re [1:HALF];
  logic signed [ACC_WIDTH-1:0] cos_im [1:HALF];
  logic signed [ACC_WIDTH-1:0] sin_re [1:HALF];
  logic signed [ACC_WIDTH-1:0] sin_im [1:HALF];

  always_ff @(posedge clk) begin
    dc_re[4] <= dc_re[3];
    dc_im[4] <= dc_im[3];
    cos_re <= cos_acc_re;
    cos_im <= cos_acc_im;
    sin_re <= sin_acc_re;
    sin_im <= sin_acc_im;
  end

  // stage 5: conjugate pairs
  always_ff @(posedge clk) begin
    X_re[0] <= dc_re[4];
    X_im[0] <= dc_im[4];
    for (int k = 1; k <= HALF; k++) begin
      X_re[k] <= OUT_WIDTH'(cos_re[k]) + OUT_WIDTH'(sin_im[k]);
      X_im[k] <= OUT_WIDTH'(cos_im[k]) - OUT_WIDTH'(sin_re[k]);
      X_re[POINTS-k] <= OUT_WIDTH'(cos_re[k]) - OUT_WIDTH'(sin_im[k]);
      X_im[POINTS-k] <= OUT_WIDTH'(cos_im[k]) + OUT_WIDTH'(sin_re[k]);
    end
  end

endmodule
