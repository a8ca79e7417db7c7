module round_shift_sat #(
  parameter int IN_WIDTH = 22,
  parameter int OUT_WIDTH = 16
) (
  input  logic                        clk,
  input  logic [1:0]                  shift,
  input  logic signed [IN_WIDTH-1:0]  x,
  output logic signed [OUT_WIDTH-1:0] y,
  output logic                        overflow
);

  // round half up, shift 0 passes x unrounded
  logic signed [IN_WIDTH:0] half;
  logic signed [IN_WIDTH:0] rounded;

  assign half = (shift == 2'd0) ? '0 : (IN_WIDTH+1)'(1) <<< (shift - 2'd1);
  assign rounded = ((IN_WIDTH+1)'(x) + half) >>> shift;

  // saturation where the bits above the output are not all copies of its sign
  logic [IN_WIDTH-OUT_WIDTH+1:0] top;
  logic fits;

  assign top = rounded[IN_WIDTH:OUT_WIDTH-1];
  assign fits = (&top) | ~(|top);

  always_ff @(posedge clk) begin
    overflow <= ~fits;
    if (fits) begin
      y <= rounded[OUT_WIDTH-1:0];
    end else begin
      y <= {rounded[IN_WIDTH], {(OUT_WIDTH-1){~rounded[IN_WIDTH]}}};
    end
  end

endmodule
