module dft9_kernel
  import lane_pkg::*;
#(
  parameter int IN_WIDTH = 16,
  localparam int OUT_WIDTH = IN_WIDTH + DFT9_GROWTH
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  x_re [9],
  input  logic signed [IN_WIDTH-1:0]  x_im [9],
  output logic signed [OUT_WIDTH-1:0] X_re [9],
  output logic signed [OUT_WIDTH-1:0] X_im [9]
);

  localparam int ROW_WIDTH = IN_WIDTH + DFT3_GROWTH;

  // rows: 3-point kernels over a of x[3a + b], output c
  logic signed [IN_WIDTH-1:0] row_in_re [3][3];
  logic signed [IN_WIDTH-1:0] row_in_im [3][3];
  logic signed [ROW_WIDTH-1:0] row_re [3][3];
  logic signed [ROW_WIDTH-1:0] row_im [3][3];

  for (genvar b = 0; b < 3; b++) begin : g_row
    for (genvar a = 0; a < 3; a++) begin : g_in
      assign row_in_re[b][a] = x_re[3*a+b];
      assign row_in_im[b][a] = x_im[3*a+b];
    end

    dft3_kernel #(
      .IN_WIDTH(IN_WIDTH)
    ) u_dft3 (
      .clk(clk),
      .x_re(row_in_re[b]),
      .x_im(row_in_im[b]),
      .X_re(row_re[b]),
      .X_im(row_im[b])
    );
  end

  // twiddles W9^(bc) by constant products in two halves, then the rounded sums; a plain delay
  // where bc = 0
  localparam int SPLIT = 7;
  localparam int HIGH_WIDTH = ROW_WIDTH + COEF_WIDTH - SPLIT;
  localparam int LOW_WIDTH = ROW_WIDTH;
  localparam int SUM_WIDTH = HIGH_WIDTH + 1;
  localparam int TERM_WIDTH = ROW_WIDTH + 1;

  // the low bits of the lower half never carry into the rounded result, so they are dropped
  function automatic logic signed [HIGH_WIDTH-1:0] high_part(logic signed [ROW_WIDTH-1:0] value, coef_t c);
    return HIGH_WIDTH'(value) * HIGH_WIDTH'(c >>> SPLIT);
  endfunction

  function automatic logic signed [LOW_WIDTH-1:0] low_part(logic signed [ROW_WIDTH-1:0] value, coef_t c);
    logic signed [LOW_WIDTH+SPLIT-1:0] full;
    full = (LOW_WIDTH+SPLIT)'(value) * (LOW_WIDTH+SPLIT)'(c & coef_t'((1 << SPLIT) - 1));
    return LOW_WIDTH'(full >>> SPLIT);
  endfunction

  function automatic logic signed [TERM_WIDTH-1:0] rounded(logic signed [HIGH_WIDTH-1:0] high,
                                                           logic signed [LOW_WIDTH-1:0] low);
    logic signed [SUM_WIDTH-1:0] sum;
    sum = SUM_WIDTH'(high) + SUM_WIDTH'(low) + SUM_WIDTH'(COEF_HALF >> SPLIT);
    return TERM_WIDTH'(sum >>> (COEF_FRACTION - SPLIT));
  endfunction

  logic signed [ROW_WIDTH-1:0] turned_re [3][3];
  logic signed [ROW_WIDTH-1:0] turned_im [3][3];

  for (genvar b = 0; b < 3; b++) begin : g_twiddle_row
    for (genvar c = 0; c < 3; c++) begin : g_twiddle
      if (b * c == 0) begin : g_delay
        logic signed [ROW_WIDTH-1:0] wait_re;
        logic signed [ROW_WIDTH-1:0] wait_im;

        always_ff @(posedge clk) begin
          wait_re <= row_re[b][c];
          wait_im <= row_im[b][c];
          turned_re[b][c] <= wait_re;
          turned_im[b][c] <= wait_im;
        end
      end else begin : g_rotate
        localparam coef_t COS = W9_COS[b * c];
        localparam coef_t SIN = W9_SIN[b * c];

        logic signed [HIGH_WIDTH-1:0] cos_re_high;
        logic signed [HIGH_WIDTH-1:0] cos_im_high;
        logic signed [HIGH_WIDTH-1:0] sin_re_high;
        logic signed [HIGH_WIDTH-1:0] sin_im_high;
        logic signed [LOW_WIDTH-1:0] cos_re_low;
        logic signed [LOW_WIDTH-1:0] cos_im_low;
        logic signed [LOW_WIDTH-1:0] sin_re_low;
        logic signed [LOW_WIDTH-1:0] sin_im_low;

        always_ff @(posedge clk) begin
          cos_re_high <= high_part(row_re[b][c], COS);
          cos_im_high <= high_part(row_im[b][c], COS);
          sin_re_high <= high_part(row_re[b][c], SIN);
          sin_im_high <= high_part(row_im[b][c], SIN);
          cos_re_low <= low_part(row_re[b][c], COS);
          cos_im_low <= low_part(row_im[b][c], COS);
          sin_re_low <= low_part(row_re[b][c], SIN);
          sin_im_low <= low_part(row_im[b][c], SIN);
        end

        // the top bits are copies of the sign: the twiddles turn the three row terms so
        // that their |cos| + |sin| sum to at most 3.85, below 4 halves of full scale
        always_ff @(posedge clk) begin
          turned_re[b][c] <= ROW_WIDTH'(rounded(cos_re_high, cos_re_low) + rounded(sin_im_high, sin_im_low));
          turned_im[b][c] <= ROW_WIDTH'(rounded(cos_im_high, cos_im_low) - rounded(sin_re_high, sin_re_low));
        end
      end
    end
  end

  // columns: 3-point kernels over b, output d gives X[c + 3d]
  logic signed [ROW_WIDTH-1:0] column_in_re [3][3];
  logic signed [ROW_WIDTH-1:0] column_in_im [3][3];
  logic signed [OUT_WIDTH-1:0] column_re [3][3];
  logic signed [OUT_WIDTH-1:0] column_im [3][3];

  for (genvar c = 0; c < 3; c++) begin : g_column
    for (genvar b = 0; b < 3; b++) begin : g_in
      assign column_in_re[c][b] = turned_re[b][c];
      assign column_in_im[c][b] = turned_im[b][c];
    end

    dft3_kernel #(
      .IN_WIDTH(ROW_WIDTH)
    ) u_dft3 (
      .clk(clk),
      .x_re(column_in_re[c]),
      .x_im(column_in_im[c]),
      .X_re(column_re[c]),
      .X_im(column_im[c])
    );

    for (genvar d = 0; d < 3; d++) begin : g_out
      assign X_re[c+3*d] = column_re[c][d];
      assign X_im[c+3*d] = column_im[c][d];
    end
  end

endmodule
