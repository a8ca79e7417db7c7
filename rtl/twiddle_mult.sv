module twiddle_mult
  import lane_pkg::*;
#(
  parameter int N = 27,
  parameter int IN_WIDTH = 20,
  localparam int INDEX_WIDTH = $clog2(N),
  localparam int OUT_WIDTH = IN_WIDTH + TWIDDLE_GROWTH
) (
  input  logic                         clk,
  input  logic [INDEX_WIDTH-1:0]       index,
  input  logic signed [IN_WIDTH-1:0]   x_re,
  input  logic signed [IN_WIDTH-1:0]   x_im,
  output logic signed [OUT_WIDTH-1:0]  y_re,
  output logic signed [OUT_WIDTH-1:0]  y_im
);

  localparam int LOW_WIDTH = IN_WIDTH + 1;
  localparam int PRODUCT_WIDTH = IN_WIDTH + 8;
  localparam int TERM_WIDTH = IN_WIDTH + 1;
  localparam int HIGH_WIDTH = COEF_WIDTH - COEF_SPLIT;
  localparam int ROUND_HALF = 1 << (COEF_FRACTION - 1);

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

  // the low half of a product with the rounding step, shifted down by COEF_SPLIT
  function automatic logic signed [LOW_WIDTH-1:0] product_low(logic signed [IN_WIDTH-1:0] value, coef_t c);
    return LOW_WIDTH'((PRODUCT_WIDTH'(value) * coef_low(c) + PRODUCT_WIDTH'(ROUND_HALF)) >>> COEF_SPLIT);
  endfunction

  // the high half added to the low half
  function automatic logic signed [TERM_WIDTH-1:0] product_term(logic signed [IN_WIDTH-1:0] value,
                                                                logic signed [HIGH_WIDTH-1:0] high,
                                                                logic signed [LOW_WIDTH-1:0] low);
    logic signed [PRODUCT_WIDTH-1:0] total;
    total = PRODUCT_WIDTH'(value) * high + PRODUCT_WIDTH'(low);
    return TERM_WIDTH'(total >>> (COEF_FRACTION - COEF_SPLIT));
  endfunction

  // stage 1: low halves, high coefficient halves from the rom
  logic signed [HIGH_WIDTH-1:0] cos_high;
  logic signed [HIGH_WIDTH-1:0] sin_high;
  logic signed [IN_WIDTH-1:0] x_re_q;
  logic signed [IN_WIDTH-1:0] x_im_q;
  logic signed [LOW_WIDTH-1:0] cos_low_re;
  logic signed [LOW_WIDTH-1:0] cos_low_im;
  logic signed [LOW_WIDTH-1:0] sin_low_re;
  logic signed [LOW_WIDTH-1:0] sin_low_im;

  always_ff @(posedge clk) begin
    cos_high <= coef_high(rom_cos(index));
    sin_high <= coef_high(rom_sin(index));
    x_re_q <= x_re;
    x_im_q <= x_im;
    cos_low_re <= product_low(x_re, rom_cos(index));
    cos_low_im <= product_low(x_im, rom_cos(index));
    sin_low_re <= product_low(x_re, rom_sin(index));
    sin_low_im <= product_low(x_im, rom_sin(index));
  end

  // stage 2: rounded products
  logic signed [TERM_WIDTH-1:0] cos_re;
  logic signed [TERM_WIDTH-1:0] cos_im;
  logic signed [TERM_WIDTH-1:0] sin_re;
  logic signed [TERM_WIDTH-1:0] sin_im;

  always_ff @(posedge clk) begin
    cos_re <= product_term(x_re_q, cos_high, cos_low_re);
    cos_im <= product_term(x_im_q, cos_high, cos_low_im);
    sin_re <= product_term(x_re_q, sin_high, sin_low_re);
    sin_im <= product_term(x_im_q, sin_high, sin_low_im);
  end

  // stage 3: complex sum
  always_ff @(posedge clk) begin
    y_re <= OUT_WIDTH'(cos_re) + OUT_WIDTH'(sin_im);
    y_im <= OUT_WIDTH'(cos_im) - OUT_WIDTH'(sin_re);
  end

endmodule
