module cdc_core_to_apb #(
  parameter int WIDTH = 84,
  parameter int QUIET_CYCLES = 64
) (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic [WIDTH-1:0] source_data,

  input  logic             clk_apb,
  input  logic             rst_apb,
  input  logic             scan_en,
  output logic [WIDTH-1:0] target_data,
  output logic             target_valid,
  output logic             target_load
);

  // core side
  logic [6:0]       quiet_count;
  logic             quiet_done;
  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             start;

  assign quiet_done = quiet_count == 7'(QUIET_CYCLES);
  assign start = quiet_done && !request && !acknowledge_synced;

  // reset to busy, so that a transfer cut by a core reset is never taken as delivered
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // the held word stays put after a core reset until the apb side has seen the request fall
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      quiet_count <= '0;
      request <= 1'b0;
    end else begin
      if (!quiet_done) begin
        quiet_count <= quiet_count + 7'd1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      held <= source_data;
    end
  end

  // apb side
  logic request_synced;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) request_sync (
    .clk (clk_apb),
    .rst (rst_apb),
    .d   (request),
    .q   (request_synced)
  );

  logic target_take;
  logic target_clk;

  assign target_take = request_synced && !acknowledge;

  // the word has a gated clock and no reset, so that no apb-side path reaches it at all; target_valid
  // stands for the reset value until the first word arrives
  clock_gate target_gate (
    .clk       (clk_apb),
    .enable    (target_take),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      acknowledge <= 1'b0;
      target_load <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      target_load <= target_take;
      if (target_take) begin
        acknowledge <= 1'b1;
        target_valid <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge target_clk) begin
    target_data <= held;
  end

endmodule
