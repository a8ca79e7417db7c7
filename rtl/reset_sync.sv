module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic rst_first;
  logic rst_second;

  // no asynchronous clear, so assertion and release both act at clock edges
  always_ff @(posedge clk) begin
    rst_first <= ~rst_n;
    rst_second <= rst_first;
  end

  // the scan tester drives the pin straight through in test mode
  assign rst = test_mode ? ~rst_n : rst_second;
  assign rst_next = test_mode ? ~rst_n : rst_first;

endmodule
