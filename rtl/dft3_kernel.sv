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
  localparam int PRODUCT_WIDTH = HALF_WIDTH + COEF_WIDTH;

  // mulc(x1 - x2, S) as one rounded sum of both products, with no difference ahead of it
  function automatic logic signed [HALF_WIDTH-1:0] sine_product(logic signed [IN_WIDTH-1:0] first,
                                                                logic signed [IN_WIDTH-1:0] second);
    logic signed [PRODUCT_WIDTH-1:0] total;
    total = PRODUCT_WIDTH'(first) * DFT3_SIN[1] - PRODUCT_WIDTH'(second) * DFT3_SIN[1] + PRODUCT_WIDTH'(COEF_HALF);
    return HALF_WIDTH'(total >>> COEF_FRACTION);
  endfunction

  // stage 1: dc sum, cosine term and sine products
  // the cosine coefficient is exactly -2^13, so x0 + mulc(s, C) reduces to (2 x0 - s + 1) >>> 1
  logic signed [OUT_WIDTH-1:0] dc_re;
  logic signed [OUT_WIDTH-1:0] dc_im;
  logic signed [HALF_WIDTH-1:0] cos_re;
  logic signed [HALF_WIDTH-1:0] cos_im;
  logic signed [HALF_WIDTH-1:0] sin_re;
  logic signed [HALF_WIDTH-1:0] sin_im;

  always_ff @(posedge clk) begin
    dc_re <= OUT_WIDTH'(x_re[0]) + OUT_WIDTH'(x_re[1]) + OUT_WIDTH'(x_re[2]);
    dc_im <= OUT_WIDTH'(x_im[0]) + OUT_WIDTH'(x_im[1]) + OUT_WIDTH'(x_im[2]);
    cos_re <= HALF_WIDTH'(((OUT_WIDTH'(x_re[0]) <<< 1) - OUT_WIDTH'(x_re[1]) - OUT_WIDTH'(x_re[2]) + OUT_WIDTH'(1)) >>> 1);
    cos_im <= HALF_WIDTH'(((OUT_WIDTH'(x_im[0]) <<< 1) - OUT_WIDTH'(x_im[1]) - OUT_WIDTH'(x_im[2]) + OUT_WIDTH'(1)) >>> 1);
    sin_re <= sine_product(x_re[1], x_re[2]);
    sin_im <= sine_product(x_im[1], x_im[2]);
  end

  // stage 2: conjugate pair
  always_ff @(posedge clk) begin
    X_re[0] <= dc_re;
    X_im[0] <= dc_im;
    X_re[1] <= OUT_WIDTH'(cos_re) + OUT_WIDTH'(sin_im);
    X_im[1] <= OUT_WIDTH'(cos_im) - OUT_WIDTH'(sin_re);
    X_re[2] <= OUT_WIDTH'(cos_re) - OUT_WIDTH'(sin_im);
    X_im[2] <= OUT_WIDTH'(cos_im) + OUT_WIDTH'(sin_re);
  end

endmodule
