module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_next,
  output logic rst_synced
);

  logic released_first;
  logic released_second;

  // no asynchronous clear, so assertion and release both act at clock edges
  always_ff @(posedge clk) begin
    released_first <= rst_n;
    released_second <= released_first;
  end

  // synchronized in both modes, for registers that must not see the pin's path in test mode
  assign rst_synced = ~released_second;

  // the scan tester drives the pin straight through in test mode
  reset_select select (
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .first_n   (released_first),
    .second_n  (released_second),
    .rst       (rst),
    .rst_next  (rst_next)
  );

endmodule
