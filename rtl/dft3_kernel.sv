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

  localparam int HALF_WIDTH = IN_WIDTH + 1;
  localparam int SPLIT = 7;
  localparam int HIGH_WIDTH = HALF_WIDTH + COEF_WIDTH - SPLIT;
  localparam int SUM_WIDTH = HIGH_WIDTH + 1;
  localparam coef_t SINE = DFT3_SIN[1];

  // mulc(d, S) is taken in two halves of S, with the low bits of the lower half dropped
  // because they never carry into the rounded result
  function automatic logic signed [HIGH_WIDTH-1:0] high_part(logic signed [IN_WIDTH-1:0] first,
                                                            logic signed [IN_WIDTH-1:0] second);
    return HIGH_WIDTH'(first) * HIGH_WIDTH'(SINE >>> SPLIT) - HIGH_WIDTH'(second) * HIGH_WIDTH'(SINE >>> SPLIT);
  endfunction

  function automatic logic signed [HALF_WIDTH-1:0] low_part(logic signed [IN_WIDTH-1:0] first,
                                                           logic signed [IN_WIDTH-1:0] second);
    logic signed [HALF_WIDTH+SPLIT-1:0] full;
    full = (HALF_WIDTH+SPLIT)'(first) * (HALF_WIDTH+SPLIT)'(SINE & coef_t'((1 << SPLIT) - 1))
         - (HALF_WIDTH+SPLIT)'(second) * (HALF_WIDTH+SPLIT)'(SINE & coef_t'((1 << SPLIT) - 1));
    return HALF_WIDTH'(full >>> SPLIT);
  endfunction

  // c + mulc(d, S) and c - mulc(d, S) as one sum each: the rounding shift of the product takes c
  // along exactly, because 2^7 c is a whole multiple of its step
  function automatic logic signed [OUT_WIDTH-1:0] plus_sine(logic signed [HALF_WIDTH-1:0] base,
                                                            logic signed [HIGH_WIDTH-1:0] high,
                                                            logic signed [HALF_WIDTH-1:0] low);
    logic signed [SUM_WIDTH-1:0] sum;
    sum = (SUM_WIDTH'(base) <<< (COEF_FRACTION - SPLIT)) + SUM_WIDTH'(high) + SUM_WIDTH'(low)
        + SUM_WIDTH'(COEF_HALF >> SPLIT);
    return OUT_WIDTH'(sum >>> (COEF_FRACTION - SPLIT));
  endfunction

  // c - floor(a / 2^7) = floor((2^7 c - a + 2^7 - 1) / 2^7)
  function automatic logic signed [OUT_WIDTH-1:0] minus_sine(logic signed [HALF_WIDTH-1:0] base,
                                                             logic signed [HIGH_WIDTH-1:0] high,
                                                             logic signed [HALF_WIDTH-1:0] low);
    logic signed [SUM_WIDTH-1:0] sum;
    sum = (SUM_WIDTH'(base) <<< (COEF_FRACTION - SPLIT)) - SUM_WIDTH'(high) - SUM_WIDTH'(low)
        - SUM_WIDTH'(COEF_HALF >> SPLIT) + SUM_WIDTH'((1 << (COEF_FRACTION - SPLIT)) - 1);
    return OUT_WIDTH'(sum >>> (COEF_FRACTION - SPLIT));
  endfunction

  // stage 1: dc sum, cosine term and the sine product halves
  // the cosine coefficient is exactly -2^13, so x0 + mulc(s, C) reduces to (2 x0 - s + 1) >>> 1
  logic signed [OUT_WIDTH-1:0] dc_re;
  logic signed [OUT_WIDTH-1:0] dc_im;
  logic signed [HALF_WIDTH-1:0] cos_re;
  logic signed [HALF_WIDTH-1:0] cos_im;
  logic signed [HIGH_WIDTH-1:0] sin_re_high;
  logic signed [HIGH_WIDTH-1:0] sin_im_high;
  logic signed [HALF_WIDTH-1:0] sin_re_low;
  logic signed [HALF_WIDTH-1:0] sin_im_low;

  always_ff @(posedge clk) begin
    dc_re <= OUT_WIDTH'(x_re[0]) + OUT_WIDTH'(x_re[1]) + OUT_WIDTH'(x_re[2]);
    dc_im <= OUT_WIDTH'(x_im[0]) + OUT_WIDTH'(x_im[1]) + OUT_WIDTH'(x_im[2]);
    cos_re <= HALF_WIDTH'(((OUT_WIDTH'(x_re[0]) <<< 1) - OUT_WIDTH'(x_re[1]) - OUT_WIDTH'(x_re[2]) + OUT_WIDTH'(1)) >>> 1);
    cos_im <= HALF_WIDTH'(((OUT_WIDTH'(x_im[0]) <<< 1) - OUT_WIDTH'(x_im[1]) - OUT_WIDTH'(x_im[2]) + OUT_WIDTH'(1)) >>> 1);
    sin_re_high <= high_part(x_re[1], x_re[2]);
    sin_im_high <= high_part(x_im[1], x_im[2]);
    sin_re_low <= low_part(x_re[1], x_re[2]);
    sin_im_low <= low_part(x_im[1], x_im[2]);
  end

  // stage 2: conjugate pair
  always_ff @(posedge clk) begin
    X_re[0] <= dc_re;
    X_im[0] <= dc_im;
    X_re[1] <= plus_sine(cos_re, sin_im_high, sin_im_low);
    X_im[1] <= minus_sine(cos_im, sin_re_high, sin_re_low);
    X_re[2] <= minus_sine(cos_re, sin_im_high, sin_im_low);
    X_im[2] <= plus_sine(cos_im, sin_re_high, sin_re_low);
  end

endmodule
