module cdc_apb_to_core #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] TARGET_RESET = '0
) (
  input  logic             clk_apb,
  input  logic             rst_apb,
  input  logic             send,
  input  logic [WIDTH-1:0] source_data,
  output logic             taken,

  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             source_reset_n,
  output logic [WIDTH-1:0] target_data,
  output logic             target_load
);

  // apb side
  logic             pending;
  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge;
  logic             acknowledge_synced;

  assign taken = pending && !request && !acknowledge_synced;

  // reset to busy, so that no request starts before the core side is seen idle
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk (clk_apb),
    .rst (rst_apb),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= send | (pending & ~taken);
      if (taken) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_apb) begin
    if (taken) begin
      held <= source_data;
    end
  end

  // core side
  logic request_synced;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) request_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (request),
    .q   (request_synced)
  );

  // the apb reset pin, synchronized
  logic source_released;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) source_reset_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (source_reset_n),
    .q   (source_released)
  );

  // The core side stands still until the apb reset pin is seen released, because the request is unknown
  // until the apb side has taken its reset. The acknowledge is held rather than dropped, so that
  // a short apb reset during a transfer cannot make the core load the same word twice.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      acknowledge <= 1'b0;
      target_load <= 1'b0;
      target_data <= TARGET_RESET;
    end else if (!source_released) begin
      target_load <= 1'b0;
    end else begin
      target_load <= request_synced && !acknowledge;
      if (request_synced && !acknowledge) begin
        target_data <= held;
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
