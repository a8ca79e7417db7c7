module kernels_tb;

  import lane_pkg::*;

  logic clk = 1'b1;

  always #1 clk = ~clk;

  // dft3_16
  logic signed [15:0] dft3_16_stimulus [6];
  logic signed [16 + DFT3_GROWTH-1:0] dft3_16_response [6];
  logic signed [15:0] dft3_16_x_re [3];
  logic signed [15:0] dft3_16_x_im [3];
  logic signed [16 + DFT3_GROWTH-1:0] dft3_16_X_re [3];
  logic signed [16 + DFT3_GROWTH-1:0] dft3_16_X_im [3];
  logic dft3_16_done;

  for (genvar i = 0; i < 3; i++) begin : g_dft3_16
    assign dft3_16_x_re[i] = dft3_16_stimulus[i];
    assign dft3_16_x_im[i] = dft3_16_stimulus[3+i];
    assign dft3_16_response[i] = dft3_16_X_re[i];
    assign dft3_16_response[3+i] = dft3_16_X_im[i];
  end

  dft3_kernel #(.IN_WIDTH(16)) u_dft3_16 (
    .clk(clk),
    .x_re(dft3_16_x_re),
    .x_im(dft3_16_x_im),
    .X_re(dft3_16_X_re),
    .X_im(dft3_16_X_im)
  );

  vector_port #(
    .NAME("dft3_16"), .IN_COUNT(6), .IN_WIDTH(16),
    .OUT_COUNT(6), .OUT_WIDTH(16 + DFT3_GROWTH), .LATENCY(DFT3_LATENCY)
  ) u_dft3_16_port (
    .clk(clk), .stimulus(dft3_16_stimulus), .response(dft3_16_response), .done(dft3_16_done)
  );

  // dft3_20
  logic signed [19:0] dft3_20_stimulus [6];
  logic signed [20 + DFT3_GROWTH-1:0] dft3_20_response [6];
  logic signed [19:0] dft3_20_x_re [3];
  logic signed [19:0] dft3_20_x_im [3];
  logic signed [20 + DFT3_GROWTH-1:0] dft3_20_X_re [3];
  logic signed [20 + DFT3_GROWTH-1:0] dft3_20_X_im [3];
  logic dft3_20_done;

  for (genvar i = 0; i < 3; i++) begin : g_dft3_20
    assign dft3_20_x_re[i] = dft3_20_stimulus[i];
    assign dft3_20_x_im[i] = dft3_20_stimulus[3+i];
    assign dft3_20_response[i] = dft3_20_X_re[i];
    assign dft3_20_response[3+i] = dft3_20_X_im[i];
  end

  dft3_kernel #(.IN_WIDTH(20)) u_dft3_20 (
    .clk(clk),
    .x_re(dft3_20_x_re),
    .x_im(dft3_20_x_im),
    .X_re(dft3_20_X_re),
    .X_im(dft3_20_X_im)
  );

  vector_port #(
    .NAME("dft3_20"), .IN_COUNT(6), .IN_WIDTH(20),
    .OUT_COUNT(6), .OUT_WIDTH(20 + DFT3_GROWTH), .LATENCY(DFT3_LATENCY)
  ) u_dft3_20_port (
    .clk(clk), .stimulus(dft3_20_stimulus), .response(dft3_20_response), .done(dft3_20_done)
  );

  // dft4_16
  logic signed [15:0] dft4_16_stimulus [8];
  logic signed [16 + DFT4_GROWTH-1:0] dft4_16_response [8];
  logic signed [15:0] dft4_16_x_re [4];
  logic signed [15:0] dft4_16_x_im [4];
  logic signed [16 + DFT4_GROWTH-1:0] dft4_16_X_re [4];
  logic signed [16 + DFT4_GROWTH-1:0] dft4_16_X_im [4];
  logic dft4_16_done;

  for (genvar i = 0; i < 4; i++) begin : g_dft4_16
    assign dft4_16_x_re[i] = dft4_16_stimulus[i];
    assign dft4_16_x_im[i] = dft4_16_stimulus[4+i];
    assign dft4_16_response[i] = dft4_16_X_re[i];
    assign dft4_16_response[4+i] = dft4_16_X_im[i];
  end

  dft4_kernel #(.IN_WIDTH(16)) u_dft4_16 (
    .clk(clk),
    .x_re(dft4_16_x_re),
    .x_im(dft4_16_x_im),
    .X_re(dft4_16_X_re),
    .X_im(dft4_16_X_im)
  );

  vector_port #(
    .NAME("dft4_16"), .IN_COUNT(8), .IN_WIDTH(16),
    .OUT_COUNT(8), .OUT_WIDTH(16 + DFT4_GROWTH), .LATENCY(DFT4_LATENCY)
  ) u_dft4_16_port (
    .clk(clk), .stimulus(dft4_16_stimulus), .response(dft4_16_response), .done(dft4_16_done)
  );

  // dft5_16
  logic signed [15:0] dft5_16_stimulus [10];
  logic signed [16 + DFT5_GROWTH-1:0] dft5_16_response [10];
  logic signed [15:0] dft5_16_x_re [5];
  logic signed [15:0] dft5_16_x_im [5];
  logic signed [16 + DFT5_GROWTH-1:0] dft5_16_X_re [5];
  logic signed [16 + DFT5_GROWTH-1:0] dft5_16_X_im [5];
  logic dft5_16_done;

  for (genvar i = 0; i < 5; i++) begin : g_dft5_16
    assign dft5_16_x_re[i] = dft5_16_stimulus[i];
    assign dft5_16_x_im[i] = dft5_16_stimulus[5+i];
    assign dft5_16_response[i] = dft5_16_X_re[i];
    assign dft5_16_response[5+i] = dft5_16_X_im[i];
  end

  dft5_kernel #(.IN_WIDTH(16)) u_dft5_16 (
    .clk(clk),
    .x_re(dft5_16_x_re),
    .x_im(dft5_16_x_im),
    .X_re(dft5_16_X_re),
    .X_im(dft5_16_X_im)
  );

  vector_port #(
    .NAME("dft5_16"), .IN_COUNT(10), .IN_WIDTH(16),
    .OUT_COUNT(10), .OUT_WIDTH(16 + DFT5_GROWTH), .LATENCY(DFT5_LATENCY)
  ) u_dft5_16_port (
    .clk(clk), .stimulus(dft5_16_stimulus), .response(dft5_16_response), .done(dft5_16_done)
  );

  // dft5_20
  logic signed [19:0] dft5_20_stimulus [10];
  logic signed [20 + DFT5_GROWTH-1:0] dft5_20_response [10];
  logic signed [19:0] dft5_20_x_re [5];
  logic signed [19:0] dft5_20_x_im [5];
  logic signed [20 + DFT5_GROWTH-1:0] dft5_20_X_re [5];
  logic signed [20 + DFT5_GROWTH-1:0] dft5_20_X_im [5];
  logic dft5_20_done;

  for (genvar i = 0; i < 5; i++) begin : g_dft5_20
    assign dft5_20_x_re[i] = dft5_20_stimulus[i];
    assign dft5_20_x_im[i] = dft5_20_stimulus[5+i];
    assign dft5_20_response[i] = dft5_20_X_re[i];
    assign dft5_20_response[5+i] = dft5_20_X_im[i];
  end

  dft5_kernel #(.IN_WIDTH(20)) u_dft5_20 (
    .clk(clk),
    .x_re(dft5_20_x_re),
    .x_im(dft5_20_x_im),
    .X_re(dft5_20_X_re),
    .X_im(dft5_20_X_im)
  );

  vector_port #(
    .NAME("dft5_20"), .IN_COUNT(10), .IN_WIDTH(20),
    .OUT_COUNT(10), .OUT_WIDTH(20 + DFT5_GROWTH), .LATENCY(DFT5_LATENCY)
  ) u_dft5_20_port (
    .clk(clk), .stimulus(dft5_20_stimulus), .response(dft5_20_response), .done(dft5_20_done)
  );

  // dft7_16
  logic signed [15:0] dft7_16_stimulus [14];
  logic signed [16 + DFT7_GROWTH-1:0] dft7_16_response [14];
  logic signed [15:0] dft7_16_x_re [7];
  logic signed [15:0] dft7_16_x_im [7];
  logic signed [16 + DFT7_GROWTH-1:0] dft7_16_X_re [7];
  logic signed [16 + DFT7_GROWTH-1:0] dft7_16_X_im [7];
  logic dft7_16_done;

  for (genvar i = 0; i < 7; i++) begin : g_dft7_16
    assign dft7_16_x_re[i] = dft7_16_stimulus[i];
    assign dft7_16_x_im[i] = dft7_16_stimulus[7+i];
    assign dft7_16_response[i] = dft7_16_X_re[i];
    assign dft7_16_response[7+i] = dft7_16_X_im[i];
  end

  dft7_kernel #(.IN_WIDTH(16)) u_dft7_16 (
    .clk(clk),
    .x_re(dft7_16_x_re),
    .x_im(dft7_16_x_im),
    .X_re(dft7_16_X_re),
    .X_im(dft7_16_X_im)
  );

  vector_port #(
    .NAME("dft7_16"), .IN_COUNT(14), .IN_WIDTH(16),
    .OUT_COUNT(14), .OUT_WIDTH(16 + DFT7_GROWTH), .LATENCY(DFT7_LATENCY)
  ) u_dft7_16_port (
    .clk(clk), .stimulus(dft7_16_stimulus), .response(dft7_16_response), .done(dft7_16_done)
  );

  // dft9_16
  logic signed [15:0] dft9_16_stimulus [18];
  logic signed [16 + DFT9_GROWTH-1:0] dft9_16_response [18];
  logic signed [15:0] dft9_16_x_re [9];
  logic signed [15:0] dft9_16_x_im [9];
  logic signed [16 + DFT9_GROWTH-1:0] dft9_16_X_re [9];
  logic signed [16 + DFT9_GROWTH-1:0] dft9_16_X_im [9];
  logic dft9_16_done;

  for (genvar i = 0; i < 9; i++) begin : g_dft9_16
    assign dft9_16_x_re[i] = dft9_16_stimulus[i];
    assign dft9_16_x_im[i] = dft9_16_stimulus[9+i];
    assign dft9_16_response[i] = dft9_16_X_re[i];
    assign dft9_16_response[9+i] = dft9_16_X_im[i];
  end

  dft9_kernel #(.IN_WIDTH(16)) u_dft9_16 (
    .clk(clk),
    .x_re(dft9_16_x_re),
    .x_im(dft9_16_x_im),
    .X_re(dft9_16_X_re),
    .X_im(dft9_16_X_im)
  );

  vector_port #(
    .NAME("dft9_16"), .IN_COUNT(18), .IN_WIDTH(16),
    .OUT_COUNT(18), .OUT_WIDTH(16 + DFT9_GROWTH), .LATENCY(DFT9_LATENCY)
  ) u_dft9_16_port (
    .clk(clk), .stimulus(dft9_16_stimulus), .response(dft9_16_response), .done(dft9_16_done)
  );

  // twiddle27_20
  logic signed [19:0] twiddle27_20_stimulus [3];
  logic signed [20:0] twiddle27_20_response [2];
  logic twiddle27_20_done;

  // the index goes in one cycle ahead of its data
  logic signed [19:0] twiddle27_20_data [2];

  always_ff @(posedge clk) begin
    twiddle27_20_data[0] <= twiddle27_20_stimulus[1];
    twiddle27_20_data[1] <= twiddle27_20_stimulus[2];
  end

  twiddle_mult #(.N(27), .IN_WIDTH(20)) u_twiddle27_20 (
    .clk(clk),
    .index_early(5'(twiddle27_20_stimulus[0])),
    .x_re(twiddle27_20_data[0]),
    .x_im(twiddle27_20_data[1]),
    .y_re(twiddle27_20_response[0]),
    .y_im(twiddle27_20_response[1])
  );

  vector_port #(
    .NAME("twiddle27_20"), .IN_COUNT(3), .IN_WIDTH(20),
    .OUT_COUNT(2), .OUT_WIDTH(20+TWIDDLE_GROWTH), .LATENCY(TWIDDLE_LATENCY + 1)
  ) u_twiddle27_20_port (
    .clk(clk), .stimulus(twiddle27_20_stimulus), .response(twiddle27_20_response), .done(twiddle27_20_done)
  );

  // twiddle9_18
  logic signed [17:0] twiddle9_18_stimulus [3];
  logic signed [18:0] twiddle9_18_response [2];
  logic twiddle9_18_done;

  // the index goes in one cycle ahead of its data
  logic signed [17:0] twiddle9_18_data [2];

  always_ff @(posedge clk) begin
    twiddle9_18_data[0] <= twiddle9_18_stimulus[1];
    twiddle9_18_data[1] <= twiddle9_18_stimulus[2];
  end

  twiddle_mult #(.N(9), .IN_WIDTH(18)) u_twiddle9_18 (
    .clk(clk),
    .index_early(4'(twiddle9_18_stimulus[0])),
    .x_re(twiddle9_18_data[0]),
    .x_im(twiddle9_18_data[1]),
    .y_re(twiddle9_18_response[0]),
    .y_im(twiddle9_18_response[1])
  );

  vector_port #(
    .NAME("twiddle9_18"), .IN_COUNT(3), .IN_WIDTH(18),
    .OUT_COUNT(2), .OUT_WIDTH(18+TWIDDLE_GROWTH), .LATENCY(TWIDDLE_LATENCY + 1)
  ) u_twiddle9_18_port (
    .clk(clk), .stimulus(twiddle9_18_stimulus), .response(twiddle9_18_response), .done(twiddle9_18_done)
  );

  // round_22
  logic signed [21:0] round_22_stimulus [2];
  logic signed [16:0] round_22_response [2];
  logic signed [15:0] round_22_y;
  logic round_22_overflow;
  logic round_22_done;

  assign round_22_response[0] = 17'(round_22_y);
  assign round_22_response[1] = {16'd0, round_22_overflow};

  round_shift_sat #(.IN_WIDTH(22), .OUT_WIDTH(16)) u_round_22 (
    .clk(clk),
    .shift(2'(round_22_stimulus[0])),
    .x(round_22_stimulus[1]),
    .y(round_22_y),
    .overflow(round_22_overflow)
  );

  vector_port #(
    .NAME("round_22"), .IN_COUNT(2), .IN_WIDTH(22),
    .OUT_COUNT(2), .OUT_WIDTH(17), .LATENCY(ROUND_LATENCY)
  ) u_round_22_port (
    .clk(clk), .stimulus(round_22_stimulus), .response(round_22_response), .done(round_22_done)
  );

  // end when every port has written its responses
  initial begin
    wait (dft3_16_done && dft3_20_done && dft4_16_done &&
          dft5_16_done && dft5_20_done && dft7_16_done &&
          dft9_16_done && twiddle27_20_done && twiddle9_18_done && round_22_done);
    @(negedge clk);
    $finish;
  end

endmodule
