module dft3_kernel
  import lane_pkg::*;
#(
  parameter int IN_WIDTH = 16,
  localparam int OUT_WIDTH = IN_WIDTH + DFT3_GROWTH
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  x_re [3],
  input  logic signed [IN_WIDTH-1:0]  x_im [3],
  output logic signed [OUT_WIDTH-1:0] X_re [3],
  output logic signed [OUT_WIDTH-1:0] X_im [3]
);

  localparam int SUM_WIDTH = IN_WIDTH + 1;
  localparam int LOW_WIDTH = SUM_WIDTH + 1;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 8;
  localparam int ACC_WIDTH = OUT_WIDTH - 1;
  localparam int ROUND_HALF = 1 << (COEF_FRACTION - 1);

  // the low half of a product with the rounding step, shifted down by COEF_SPLIT
  function automatic logic signed [LOW_WIDTH-1:0] product_low(logic signed [SUM_WIDTH-1:0] value, coef_t c);
    return LOW_WIDTH'((PRODUCT_WIDTH'(value) * coef_low(c) + PRODUCT_WIDTH'(ROUND_HALF)) >>> COEF_SPLIT);
  endfunction

  // the high half added to the low half
  function automatic logic signed [ACC_WIDTH-1:0] product_term(logic signed [SUM_WIDTH-1:0] value, coef_t c,
                                                               logic signed [LOW_WIDTH-1:0] low);
    logic signed [PRODUCT_WIDTH-1:0] total;
    total = PRODUCT_WIDTH'(value) * coef_high(c) + PRODUCT_WIDTH'(low);
    return ACC_WIDTH'(total >>> (COEF_FRACTION - COEF_SPLIT));
  endfunction

  // stage 1: sum and difference
  logic signed [IN_WIDTH-1:0] first_re;
  logic signed [IN_WIDTH-1:0] first_im;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] diff_re [1:2];
  logic signed [SUM_WIDTH-1:0] diff_im [1:2];

  always_ff @(posedge clk) begin
    first_re <= x_re[0];
    first_im <= x_im[0];
    sum_re <= SUM_WIDTH'(x_re[1]) + SUM_WIDTH'(x_re[2]);
    sum_im <= SUM_WIDTH'(x_im[1]) + SUM_WIDTH'(x_im[2]);
    diff_re[1] <= SUM_WIDTH'(x_re[1]) - SUM_WIDTH'(x_re[2]);
    diff_im[1] <= SUM_WIDTH'(x_im[1]) - SUM_WIDTH'(x_im[2]);
  end

  // stage 2: dc sum, cosine term and low half of the sine product
  // the cosine coefficient is exactly -2^13, so x0 + mulc(s, C) reduces to
  // (2 x0 - s + 1) >>> 1
  logic signed [OUT_WIDTH-1:0] dc_re [2:DFT3_LATENCY-1];
  logic signed [OUT_WIDTH-1:0] dc_im [2:DFT3_LATENCY-1];
  logic signed [ACC_WIDTH-1:0] cos_re [2:DFT3_LATENCY-1];
  logic signed [ACC_WIDTH-1:0] cos_im [2:DFT3_LATENCY-1];
  logic signed [LOW_WIDTH-1:0] sin_low_re;
  logic signed [LOW_WIDTH-1:0] sin_low_im;

  always_ff @(posedge clk) begin
    dc_re[2] <= OUT_WIDTH'(first_re) + OUT_WIDTH'(sum_re);
    dc_im[2] <= OUT_WIDTH'(first_im) + OUT_WIDTH'(sum_im);
    cos_re[2] <= ACC_WIDTH'(((OUT_WIDTH'(first_re) <<< 1) - OUT_WIDTH'(sum_re) + OUT_WIDTH'(1)) >>> 1);
    cos_im[2] <= ACC_WIDTH'(((OUT_WIDTH'(first_im) <<< 1) - OUT_WIDTH'(sum_im) + OUT_WIDTH'(1)) >>> 1);
    sin_low_re <= product_low(diff_re[1], DFT3_SIN[1]);
    sin_low_im <= product_low(diff_im[1], DFT3_SIN[1]);
    diff_re[2] <= diff_re[1];
    diff_im[2] <= diff_im[1];
  end

  // stage 3: rounded sine products
  logic signed [ACC_WIDTH-1:0] sin_re;
  logic signed [ACC_WIDTH-1:0] sin_im;

  always_ff @(posedge clk) begin
    dc_re[3] <= dc_re[2];
    dc_im[3] <= dc_im[2];
    cos_re[3] <= cos_re[2];
    cos_im[3] <= cos_im[2];
    sin_re <= product_term(diff_re[2], DFT3_SIN[1], sin_low_re);
    sin_im <= product_term(diff_im[2], DFT3_SIN[1], sin_low_im);
  end

  // stage 4: conjugate pair
  always_ff @(posedge clk) begin
    X_re[0] <= dc_re[3];
    X_im[0] <= dc_im[3];
    X_re[1] <= OUT_WIDTH'(cos_re[3]) + OUT_WIDTH'(sin_im);
    X_im[1] <= OUT_WIDTH'(cos_im[3]) - OUT_WIDTH'(sin_re);
    X_re[2] <= OUT_WIDTH'(cos_re[3]) - OUT_WIDTH'(sin_im);
    X_im[2] <= OUT_WIDTH'(cos_im[3]) + OUT_WIDTH'(sin_re);
  end

endmodule
