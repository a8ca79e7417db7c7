module dft4_kernel
  import lane_pkg::*;
#(
  parameter int IN_WIDTH = 16,
  localparam int OUT_WIDTH = IN_WIDTH + DFT4_GROWTH
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  x_re [4],
  input  logic signed [IN_WIDTH-1:0]  x_im [4],
  output logic signed [OUT_WIDTH-1:0] X_re [4],
  output logic signed [OUT_WIDTH-1:0] X_im [4]
);

  localparam int SUM_WIDTH = IN_WIDTH + 1;

  // even and odd butterflies
  logic signed [SUM_WIDTH-1:0] even_sum_re;
  logic signed [SUM_WIDTH-1:0] even_sum_im;
  logic signed [SUM_WIDTH-1:0] even_diff_re;
  logic signed [SUM_WIDTH-1:0] even_diff_im;
  logic signed [SUM_WIDTH-1:0] odd_sum_re;
  logic signed [SUM_WIDTH-1:0] odd_sum_im;
  logic signed [SUM_WIDTH-1:0] odd_diff_re;
  logic signed [SUM_WIDTH-1:0] odd_diff_im;

  assign even_sum_re = SUM_WIDTH'(x_re[0]) + SUM_WIDTH'(x_re[2]);
  assign even_sum_im = SUM_WIDTH'(x_im[0]) + SUM_WIDTH'(x_im[2]);
  assign even_diff_re = SUM_WIDTH'(x_re[0]) - SUM_WIDTH'(x_re[2]);
  assign even_diff_im = SUM_WIDTH'(x_im[0]) - SUM_WIDTH'(x_im[2]);
  assign odd_sum_re = SUM_WIDTH'(x_re[1]) + SUM_WIDTH'(x_re[3]);
  assign odd_sum_im = SUM_WIDTH'(x_im[1]) + SUM_WIDTH'(x_im[3]);
  assign odd_diff_re = SUM_WIDTH'(x_re[1]) - SUM_WIDTH'(x_re[3]);
  assign odd_diff_im = SUM_WIDTH'(x_im[1]) - SUM_WIDTH'(x_im[3]);

  // outputs, X1 = e - j o and X3 = e + j o
  always_ff @(posedge clk) begin
    X_re[0] <= OUT_WIDTH'(even_sum_re) + OUT_WIDTH'(odd_sum_re);
    X_im[0] <= OUT_WIDTH'(even_sum_im) + OUT_WIDTH'(odd_sum_im);
    X_re[1] <= OUT_WIDTH'(even_diff_re) + OUT_WIDTH'(odd_diff_im);
    X_im[1] <= OUT_WIDTH'(even_diff_im) - OUT_WIDTH'(odd_diff_re);
    X_re[2] <= OUT_WIDTH'(even_sum_re) - OUT_WIDTH'(odd_sum_re);
    X_im[2] <= OUT_WIDTH'(even_sum_im) - OUT_WIDTH'(odd_sum_im);
    X_re[3] <= OUT_WIDTH'(even_diff_re) - OUT_WIDTH'(odd_diff_im);
    X_im[3] <= OUT_WIDTH'(even_diff_im) + OUT_WIDTH'(odd_diff_re);
  end

endmodule
