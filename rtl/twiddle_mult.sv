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

  localparam int TERM_WIDTH = IN_WIDTH + 1;
  localparam int SPLIT = 8;
  localparam int HIGH_WIDTH = IN_WIDTH + COEF_WIDTH - SPLIT;
  localparam int LOW_WIDTH = IN_WIDTH + 1;
  localparam int SUM_WIDTH = HIGH_WIDTH + 1;

  // coefficient rom, W_N^index = cos - j sin
  function automatic coef_t rom_cos(logic [INDEX_WIDTH-1:0] position);
    coef_t value;
    value = '0;
    for (int i = 0; i < N; i++) begin
      if (position == INDEX_WIDTH'(i)) begin
        value = (N == 27) ? W27_COS[i] : W9_COS[i];
      end
    end
    return value;
  endfunction

  function automatic coef_t rom_sin(logic [INDEX_WIDTH-1:0] position);
    coef_t value;
    value = '0;
    for (int i = 0; i < N; i++) begin
      if (position == INDEX_WIDTH'(i)) begin
        value = (N == 27) ? W27_SIN[i] : W9_SIN[i];
      end
    end
    return value;
  endfunction

  // x c = 2^8 x c[15:8] + x c[7:0], and the low 8 bits of x c[7:0] never carry into the
  // rounded result, so only its top part is kept
  function automatic logic signed [HIGH_WIDTH-1:0] high_part(logic signed [IN_WIDTH-1:0] value, coef_t c);
    return HIGH_WIDTH'(value) * HIGH_WIDTH'($signed(c[COEF_WIDTH-1:SPLIT]));
  endfunction

  function automatic logic signed [LOW_WIDTH-1:0] low_part(logic signed [IN_WIDTH-1:0] value, coef_t c);
    logic signed [LOW_WIDTH+SPLIT-1:0] full;
    full = (LOW_WIDTH+SPLIT)'(value) * $signed({1'b0, c[SPLIT-1:0]});
    return LOW_WIDTH'(full >>> SPLIT);
  endfunction

  // (2^8 high + low + 2^13) >>> 14 with the low bits dropped
  function automatic logic signed [TERM_WIDTH-1:0] rounded(logic signed [HIGH_WIDTH-1:0] high,
                                                           logic signed [LOW_WIDTH-1:0] low);
    logic signed [SUM_WIDTH-1:0] sum;
    sum = SUM_WIDTH'(high) + SUM_WIDTH'(low) + SUM_WIDTH'(COEF_HALF >> SPLIT);
    return TERM_WIDTH'(sum >>> (COEF_FRACTION - SPLIT));
  endfunction

  // the index comes one cycle ahead of its data, so the rom output is registered and
  // only the partial products stand between the coefficient and the first stage
  coef_t cos_coef;
  coef_t sin_coef;

  always_ff @(posedge clk) begin
    cos_coef <= rom_cos(index_early);
    sin_coef <= rom_sin(index_early);
  end

  // stage 1: partial products
  logic signed [HIGH_WIDTH-1:0] cos_re_high;
  logic signed [HIGH_WIDTH-1:0] cos_im_high;
  logic signed [HIGH_WIDTH-1:0] sin_re_high;
  logic signed [HIGH_WIDTH-1:0] sin_im_high;
  logic signed [LOW_WIDTH-1:0] cos_re_low;
  logic signed [LOW_WIDTH-1:0] cos_im_low;
  logic signed [LOW_WIDTH-1:0] sin_re_low;
  logic signed [LOW_WIDTH-1:0] sin_im_low;

  always_ff @(posedge clk) begin
    cos_re_high <= high_part(x_re, cos_coef);
    cos_im_high <= high_part(x_im, cos_coef);
    sin_re_high <= high_part(x_re, sin_coef);
    sin_im_high <= high_part(x_im, sin_coef);
    cos_re_low <= low_part(x_re, cos_coef);
    cos_im_low <= low_part(x_im, cos_coef);
    sin_re_low <= low_part(x_re, sin_coef);
    sin_im_low <= low_part(x_im, sin_coef);
  end

  // stage 2: rounded products and the complex sum
  always_ff @(posedge clk) begin
    y_re <= OUT_WIDTH'(rounded(cos_re_high, cos_re_low)) + OUT_WIDTH'(rounded(sin_im_high, sin_im_low));
    y_im <= OUT_WIDTH'(rounded(cos_im_high, cos_im_low)) - OUT_WIDTH'(rounded(sin_re_high, sin_re_low));
  end

endmodule
