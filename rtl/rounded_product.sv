module rounded_product
  import lane_pkg::*;
#(
  parameter int WIDTH = 19
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] operand,
  input  coef_t                   coef,
  output logic signed [WIDTH:0]   product
);

  localparam int SPLIT = 8;
  localparam int HIGH_WIDTH = WIDTH + COEF_WIDTH - SPLIT;
  localparam int LOW_WIDTH = WIDTH + 1;
  localparam int SUM_WIDTH = HIGH_WIDTH + 1;

  // operand and coefficient both come from registers, so a selected coefficient costs no time here.
  // x c = 2^8 x c[15:8] + x c[7:0], and the low 8 bits of x c[7:0] never carry into the rounded result
  logic signed [HIGH_WIDTH-1:0] high;
  logic signed [LOW_WIDTH-1:0] low;
  logic signed [LOW_WIDTH+SPLIT-1:0] low_full;
  logic signed [SUM_WIDTH-1:0] sum;

  assign low_full = (LOW_WIDTH+SPLIT)'(operand) * $signed({1'b0, coef[SPLIT-1:0]});

  always_ff @(posedge clk) begin
    high <= HIGH_WIDTH'(operand) * HIGH_WIDTH'($signed(coef[COEF_WIDTH-1:SPLIT]));
    low <= LOW_WIDTH'(low_full >>> SPLIT);
  end

  // (2^8 high + low + 2^13) >>> 14
  assign sum = SUM_WIDTH'(high) + SUM_WIDTH'(low) + SUM_WIDTH'(COEF_HALF >> SPLIT);

  always_ff @(posedge clk) begin
    product <= (WIDTH+1)'(sum >>> (COEF_FRACTION - SPLIT));
  end

endmodule
