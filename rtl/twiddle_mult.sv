module twiddle_mult
  import lane_pkg::*;
#(
  parameter int N = 27,
  parameter int IN_WIDTH = 20,
  localparam int INDEX_WIDTH = $clog2(N),
  localparam int OUT_WIDTH = IN_WIDTH + TWIDDLE_GROWTH
) (
  input  logic                         clk,
  input  logic [INDEX_WIDTH-1:0]       index_early,
  input  logic signed [IN_WIDTH-1:0]   x_re,
  input  logic signed [IN_WIDTH-1:0]   x_im,
  output logic signed [OUT_WIDTH-1:0]  y_re,
  output logic signed [OUT_WIDTH-1:0]  y_im
);

  localparam int PRODUCT_WIDTH = IN_WIDTH + COEF_WIDTH;
  localparam int TERM_WIDTH = IN_WIDTH + 1;

  // coefficient rom, W_N^index = cos - j sin
  function automatic coef_t rom_cos(logic [INDEX_WIDTH-1:0] position);
    if (position >= INDEX_WIDTH'(N)) begin
      return '0;
    end
    return (N == 27) ? W27_COS[5'(position)] : W9_COS[4'(position)];
  endfunction

  function automatic coef_t rom_sin(logic [INDEX_WIDTH-1:0] position);
    if (position >= INDEX_WIDTH'(N)) begin
      return '0;
    end
    return (N == 27) ? W27_SIN[5'(position)] : W9_SIN[4'(position)];
  endfunction

  function automatic logic signed [TERM_WIDTH-1:0] product(logic signed [IN_WIDTH-1:0] value, coef_t c);
    return TERM_WIDTH'((PRODUCT_WIDTH'(value) * c + PRODUCT_WIDTH'(COEF_HALF)) >>> COEF_FRACTION);
  endfunction

  // stage 1: rounded products
  coef_t cos_coef;
  coef_t sin_coef;
  logic signed [TERM_WIDTH-1:0] cos_re;
  logic signed [TERM_WIDTH-1:0] cos_im;
  logic signed [TERM_WIDTH-1:0] sin_re;
  logic signed [TERM_WIDTH-1:0] sin_im;

  // the index comes one cycle ahead of its data, so the rom output is registered and
  // only the multiply stands between the coefficient and the product registers
  always_ff @(posedge clk) begin
    cos_coef <= rom_cos(index_early);
    sin_coef <= rom_sin(index_early);
  end

  always_ff @(posedge clk) begin
    cos_re <= product(x_re, cos_coef);
    cos_im <= product(x_im, cos_coef);
    sin_re <= product(x_re, sin_coef);
    sin_im <= product(x_im, sin_coef);
  end

  // stage 2: complex sum
  always_ff @(posedge clk) begin
    y_re <= OUT_WIDTH'(cos_re) + OUT_WIDTH'(sin_im);
    y_im <= OUT_WIDTH'(cos_im) - OUT_WIDTH'(sin_re);
  end

endmodule
