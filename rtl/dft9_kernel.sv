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

  // twiddles W9^(bc) by constant products in one stage, a plain register where bc = 0
  localparam int PRODUCT_WIDTH = ROW_WIDTH + COEF_WIDTH;
  localparam int TURN_WIDTH = ROW_WIDTH + 2;

  function automatic logic signed [TURN_WIDTH-1:0] product(logic signed [ROW_WIDTH-1:0] value, coef_t c);
    return TURN_WIDTH'((PRODUCT_WIDTH'(value) * c + PRODUCT_WIDTH'(COEF_HALF)) >>> COEF_FRACTION);
  endfunction

  logic signed [ROW_WIDTH-1:0] turned_re [3][3];
  logic signed [ROW_WIDTH-1:0] turned_im [3][3];

  for (genvar b = 0; b < 3; b++) begin : g_twiddle_row
    for (genvar c = 0; c < 3; c++) begin : g_twiddle
      if (b * c == 0) begin : g_delay
        always_ff @(posedge clk) begin
          turned_re[b][c] <= row_re[b][c];
          turned_im[b][c] <= row_im[b][c];
        end
      end else begin : g_rotate
        localparam coef_t COS = W9_COS[b * c];
        localparam coef_t SIN = W9_SIN[b * c];

        // the top bits are copies of the sign: the twiddles turn the three row terms so
        // that their |cos| + |sin| sum to at most 3.85, below 4 halves of full scale
        always_ff @(posedge clk) begin
          turned_re[b][c] <= ROW_WIDTH'(product(row_re[b][c], COS) + product(row_im[b][c], SIN));
          turned_im[b][c] <= ROW_WIDTH'(product(row_im[b][c], COS) - product(row_re[b][c], SIN));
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
