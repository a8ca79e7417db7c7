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
  localparam int PRODUCT_WIDTH = SUM_WIDTH + COEF_WIDTH + 1;
  localparam int TERM_WIDTH = SUM_WIDTH;

  // offset + mulc(value, c)
  function automatic logic signed [TERM_WIDTH-1:0] product(logic signed [SUM_WIDTH-1:0] value, coef_t c,
                                                           logic signed [OUT_WIDTH-1:0] offset);
    logic signed [PRODUCT_WIDTH-1:0] sum;
    sum = PRODUCT_WIDTH'(value) * c + PRODUCT_WIDTH'(COEF_HALF) + (PRODUCT_WIDTH'(offset) <<< COEF_FRACTION);
    return TERM_WIDTH'(sum >>> COEF_FRACTION);
  endfunction

  // stage 1: multiplier operands
  logic signed [PAIR_WIDTH-1:0] pair_sum_re [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_sum_im [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_diff_re [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_diff_im [1:2];
  logic signed [SUM_WIDTH-1:0] total_re;
  logic signed [SUM_WIDTH-1:0] total_im;

  always_comb begin
    for (int n = 1; n <= 2; n++) begin
      pair_sum_re[n] = PAIR_WIDTH'(x_re[n]) + PAIR_WIDTH'(x_re[5-n]);
      pair_sum_im[n] = PAIR_WIDTH'(x_im[n]) + PAIR_WIDTH'(x_im[5-n]);
      pair_diff_re[n] = PAIR_WIDTH'(x_re[n]) - PAIR_WIDTH'(x_re[5-n]);
      pair_diff_im[n] = PAIR_WIDTH'(x_im[n]) - PAIR_WIDTH'(x_im[5-n]);
    end
    total_re = SUM_WIDTH'(pair_sum_re[1]) + SUM_WIDTH'(pair_sum_re[2]);
    total_im = SUM_WIDTH'(pair_sum_im[1]) + SUM_WIDTH'(pair_sum_im[2]);
  end

  logic signed [OUT_WIDTH-1:0] dc_re [1:2];
  logic signed [OUT_WIDTH-1:0] dc_im [1:2];
  logic signed [SUM_WIDTH-1:0] operand_re [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] operand_im [PRODUCTS];

  always_ff @(posedge clk) begin
    dc_re[1] <= OUT_WIDTH'(x_re[0]) + OUT_WIDTH'(total_re);
    dc_im[1] <= OUT_WIDTH'(x_im[0]) + OUT_WIDTH'(total_im);
    operand_re[0] <= total_re;
    operand_im[0] <= total_im;
    operand_re[1] <= SUM_WIDTH'(pair_sum_re[1]) - SUM_WIDTH'(pair_sum_re[2]);
    operand_im[1] <= SUM_WIDTH'(pair_sum_im[1]) - SUM_WIDTH'(pair_sum_im[2]);
    operand_re[2] <= SUM_WIDTH'(pair_diff_re[1]) - SUM_WIDTH'(pair_diff_re[2]);
    operand_im[2] <= SUM_WIDTH'(pair_diff_im[1]) - SUM_WIDTH'(pair_diff_im[2]);
    operand_re[3] <= SUM_WIDTH'(pair_diff_re[2]);
    operand_im[3] <= SUM_WIDTH'(pair_diff_im[2]);
    operand_re[4] <= SUM_WIDTH'(pair_diff_re[1]);
    operand_im[4] <= SUM_WIDTH'(pair_diff_im[1]);
  end

  // stage 2: products, the dc sum joins the first one exactly, as
  // x0 + t + mulc(t, c) = (t c + 2^14 (x0 + t) + 2^13) >>> 14
  logic signed [TERM_WIDTH-1:0] term_re [PRODUCTS];
  logic signed [TERM_WIDTH-1:0] term_im [PRODUCTS];

  always_ff @(posedge clk) begin
    dc_re[2] <= dc_re[1];
    dc_im[2] <= dc_im[1];
    for (int p = 0; p < PRODUCTS; p++) begin
      term_re[p] <= product(operand_re[p], DFT5_WINOGRAD[p], (p == 0) ? dc_re[1] : '0);
      term_im[p] <= product(operand_im[p], DFT5_WINOGRAD[p], (p == 0) ? dc_im[1] : '0);
    end
  end

  // stage 3: cosine sums A, sine sums B and the conjugate pairs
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
    X_re[0] <= dc_re[2];
    X_im[0] <= dc_im[2];
    for (int k = 1; k <= 2; k++) begin
      X_re[k] <= cos_re[k] + sin_im[k];
      X_im[k] <= cos_im[k] - sin_re[k];
      X_re[5-k] <= cos_re[k] - sin_im[k];
      X_im[5-k] <= cos_im[k] + sin_re[k];
    end
  end

endmodule
