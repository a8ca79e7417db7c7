module thru_pipe #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             first_valid;
  logic [WIDTH-1:0] first_data;
  logic             first_clk;
  logic             second_clk;

  // no reset: the bus is copied in every cycle, also while the core is in reset
  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    out_valid <= first_valid;
  end

  clock_gate first_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  clock_gate second_gate (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

endmodule
