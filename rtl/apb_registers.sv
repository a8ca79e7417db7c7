module apb_registers #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        rst_synced,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        enable,
  output logic [5:0]  chan_count,
  output logic        clear_pending,
  output logic        send,
  input  logic        taken,

  input  logic [2:0]  status,
  input  logic [15:0] body_count,
  input  logic [15:0] overflow_count,
  input  logic [15:0] smp_error_count,
  input  logic [15:0] chv_error_count,
  input  logic [15:0] si_missing_count,
  input  logic        resend
);

  localparam logic [31:0] ID_VALUE = 32'h4244_0001;

  logic gated_clk;

  clock_gate gate (
    .clk       (clk),
    .enable    (rst | rst_next | apb_psel | (apb_pready == rst_next) | (taken & clear_pending)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // decode
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (apb_paddr)
      12'h000: begin
        writable = 1'b1;
        read_value = {31'd0, enable};
      end
      12'h004: begin
        writable = 1'b1;
        read_value = {26'd0, chan_count};
      end
      12'h008: writable = 1'b1;
      12'h00c: read_value = {29'd0, status};
      12'h010: read_value = {16'd0, body_count};
      12'h014: read_value = {16'd0, overflow_count};
      12'h018: read_value = {16'd0, smp_error_count};
      12'h01c: read_value = {16'd0, chv_error_count};
      12'h020: read_value = {16'd0, si_missing_count};
      12'h024: read_value = ID_VALUE;
      12'h028: read_value = {28'd0, 4'(LANES)};
      default: mapped = 1'b0;
    endcase
  end

  logic setup_phase;
  logic access_write;
  logic error;

  assign setup_phase = apb_psel && !apb_penable;
  assign access_write = apb_psel && apb_penable && apb_pready && apb_pwrite && writable;
  assign error = !mapped || (apb_pwrite && !writable);

  assign send = (access_write && (apb_paddr != 12'h008 || apb_pwdata[0])) || resend;

  // ready is 0 only in the cycles that end at an edge at which the flops take the reset: the synchronizer's
  // second stage keeps it 1 up to that edge, so a transfer that ends there completes, and the first stage
  // makes it 1 again in the first cycle after the reset; in test mode both stages equal the pin
  always_ff @(posedge gated_clk) begin
    apb_pready <= ~(rst & rst_next);
  end

  // the response and the control fields have gated clocks rather than hold multiplexers, so that no path
  // loops back into them under the apb clock's uncertainty
  logic response_clk;
  logic enable_clk;
  logic count_clk;
  logic enable_write;
  logic count_write;

  assign enable_write = access_write && apb_paddr == 12'h000;
  assign count_write = access_write && apb_paddr == 12'h004;

  // The response takes the synchronized reset in test mode too, so that the reset pin's bounded path ends at
  // the synchronizer and the hold repair can pad the read data's own input. It takes it only while no
  // transfer is selected, so that a transfer whose setup cycle ends at the edge at which the reset takes
  // effect keeps its response while its access phase waits through the reset.
  logic response_clear;

  assign response_clear = rst_synced && !apb_psel;

  clock_gate response_gate (
    .clk       (clk),
    .enable    (response_clear | setup_phase),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  clock_gate enable_gate (
    .clk       (clk),
    .enable    (rst | enable_write),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  clock_gate count_gate (
    .clk       (clk),
    .enable    (rst | count_write),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // bus response, set up one cycle ahead of the access phase
  always_ff @(posedge response_clk) begin
    if (response_clear) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= error;
    end
  end

  // control registers
  always_ff @(posedge enable_clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else begin
      enable <= apb_pwdata[0];
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      chan_count <= 6'd48;
    end else begin
      chan_count <= apb_pwdata[5:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else begin
      if (access_write && apb_paddr == 12'h008 && apb_pwdata[0]) begin
        clear_pending <= 1'b1;
      end else if (taken) begin
        clear_pending <= 1'b0;
      end
    end
  end

endmodule
