module sample_loader #(
  parameter int BODY_BEATS = 1890
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [5:0]  chan_count,
  input  logic        store_release,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [5:0]  smp_chan,
  input  logic [3:0]  smp_seq,
  input  logic [47:0] smp_data,

  output logic        load_valid,
  output logic [1:0]  load_pos_p1,
  output logic [4:0]  load_pos_p2,
  output logic [5:0]  load_pos_p3,
  output logic [63:0] load_data,

  output logic        body_loaded,
  output logic [5:0]  body_chan,
  output logic [3:0]  body_seq,
  output logic        body_active,
  output logic        error
);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    LOADING,
    DISCARDING,
    FULL
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [10:0] beat;
  logic [1:0]  next_p1;
  logic [4:0]  next_p2;
  logic [5:0]  next_p3;
  logic        stray_run;
  logic        last_written;
  logic        ready_next;
  logic        ready_idle;

  logic error_now;
  logic clock_request;
  logic gated_clk;
  logic accept;
  logic first_ok;
  logic tag_changed;
  logic last_beat;
  logic write_now;

  assign accept = smp_valid & smp_ready;
  assign first_ok = smp_chan < chan_count;
  assign tag_changed = (smp_chan != body_chan) | (smp_seq != body_seq);
  assign last_beat = beat == 11'(BODY_BEATS - 1);

  // framing, at most one count a cycle
  always_comb begin
    mode_next = mode;
    write_now = 1'b0;
    error_now = 1'b0;

    if (accept && smp_first) begin
      if (mode == LOADING) begin
        error_now = 1'b1;
      end
      if (first_ok) begin
        mode_next = LOADING;
        write_now = 1'b1;
      end else begin
        mode_next = DISCARDING;
        error_now = 1'b1;
      end
    end else if (accept) begin
      if (mode == LOADING) begin
        if (tag_changed) begin
          mode_next = DISCARDING;
          error_now = 1'b1;
        end else begin
          write_now = 1'b1;
          if (last_beat) begin
            mode_next = FULL;
          end
        end
      end else if (mode == WAIT_FIRST && !stray_run) begin
        error_now = 1'b1;
      end
    end

    if (mode == FULL && store_release) begin
      mode_next = WAIT_FIRST;
    end
  end

  always_comb begin
    case (mode_next)
      LOADING: ready_next = 1'b1;
      FULL:    ready_next = 1'b0;
      default: ready_next = enable;
    endcase
  end

  // without a beat the mode moves only on a store release, so the gate's ready term needs no port compare;
  // the enable is the same function with a shorter path from the ports
  always_comb begin
    case ((mode == FULL && store_release) ? WAIT_FIRST : mode)
      LOADING: ready_idle = 1'b1;
      FULL:    ready_idle = 1'b0;
      default: ready_idle = enable;
    endcase
  end

  assign clock_request = smp_valid | store_release | load_valid | last_written | body_loaded | error | (smp_ready != ready_idle);

  clock_gate gate (
    .clk       (clk),
    .enable    (rst | clock_request),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mode <= WAIT_FIRST;
      smp_ready <= 1'b0;
      beat <= '0;
      next_p1 <= '0;
      next_p2 <= '0;
      next_p3 <= '0;
      stray_run <= 1'b0;
      load_valid <= 1'b0;
      error <= 1'b0;
      last_written <= 1'b0;
      body_loaded <= 1'b0;
      body_chan <= '0;
      body_seq <= '0;
    end else begin
      mode <= mode_next;
      smp_ready <= ready_next;
      load_valid <= write_now;
      error <= error_now;
      last_written <= write_now & ~smp_first & last_beat;
      body_loaded <= last_written;

      if (accept && smp_first) begin
        stray_run <= 1'b0;
      end else if (accept && mode == WAIT_FIRST) begin
        stray_run <= 1'b1;
      end

      if (accept && smp_first && first_ok) begin
        body_chan <= smp_chan;
        body_seq <= smp_seq;
      end

      if (write_now && smp_first) begin
        beat <= 11'd1;
        next_p1 <= 2'd2;
        next_p2 <= 5'd2;
        next_p3 <= 6'd2;
      end else if (write_now) begin
        beat <= beat + 11'd1;
        next_p1 <= next_p1 ^ 2'd2;
        next_p2 <= (next_p2 >= 5'd25) ? next_p2 - 5'd25 : next_p2 + 5'd2;
        next_p3 <= (next_p3 >= 6'd33) ? next_p3 - 6'd33 : next_p3 + 6'd2;
      end
    end
  end

  // word packing
  always_ff @(posedge gated_clk) begin
    load_pos_p1 <= smp_first ? 2'd0 : next_p1;
    load_pos_p2 <= smp_first ? 5'd0 : next_p2;
    load_pos_p3 <= smp_first ? 6'd0 : next_p3;
    load_data <= {smp_data[47:36], 4'd0, smp_data[35:24], 4'd0, smp_data[23:12], 4'd0, smp_data[11:0], 4'd0};
  end

  assign body_active = (mode == LOADING) | (mode == FULL);

endmodule
