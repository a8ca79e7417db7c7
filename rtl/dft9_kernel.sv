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

  // twiddles W9^(bc), a plain delay where bc = 0
  logic signed [ROW_WIDTH-1:0] turned_re [3][3];
  logic signed [ROW_WIDTH-1:0] turned_im [3][3];

  for (genvar b = 0; b < 3; b++) begin : g_twiddle_row
    for (genvar c = 0; c < 3; c++) begin : g_twiddle
      if (b * c == 0) begin : g_delay
        logic signed [ROW_WIDTH-1:0] delay_re [TWIDDLE_LATENCY];
        logic signed [ROW_WIDTH-1:0] delay_im [TWIDDLE_LATENCY];

        always_ff @(posedge clk) begin
          delay_re[0] <= row_re[b][c];
          delay_im[0] <= row_im[b][c];
          for (int i = 1; i < TWIDDLE_LATENCY; i++) begin
            delay_re[i] <= delay_re[i-1];
            delay_im[i] <= delay_im[i-1];
          end
        end

        assign turned_re[b][c] = delay_re[TWIDDLE_LATENCY-1];
        assign turned_im[b][c] = delay_im[TWIDDLE_LATENCY-1];
      end else begin : g_mult
        logic signed [ROW_WIDTH+TWIDDLE_GROWTH-1:0] product_re;
        logic signed [ROW_WIDTH+TWIDDLE_GROWTH-1:0] product_im;

        twiddle_mult #(
          .N(9),
          .IN_WIDTH(ROW_WIDTH)
        ) u_twiddle (
          .clk(clk),
          .index(4'(b * c)),
          .x_re(row_re[b][c]),
          .x_im(row_im[b][c]),
          .y_re(product_re),
          .y_im(product_im)
        );

        // the top bit is a copy of the sign: the twiddles turn the three row terms so
        // that their |cos| + |sin| sum to at most 3.85, below 4 halves of full scale
        assign turned_re[b][c] = ROW_WIDTH'(product_re);
        assign turned_im[b][c] = ROW_WIDTH'(product_im);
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
