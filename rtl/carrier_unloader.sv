module carrier_unloader #(
  parameter int UNLOAD_LATENCY = 3,
  parameter int BODY_PAIRS     = 1890,
  parameter int DATA_BEATS     = 1872
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        passes_done,
  input  logic        body_overflow,
  input  logic [5:0]  body_chan,
  input  logic [3:0]  body_seq,
  input  logic        si_idle,
  input  logic        si_car_ready,

  output logic [1:0]  unload_req,
  output logic [1:0]  unload_pos0_p1,
  output logic [4:0]  unload_pos0_p2,
  output logic [5:0]  unload_pos0_p3,
  output logic [1:0]  unload_pos1_p1,
  output logic [4:0]  unload_pos1_p2,
  output logic [5:0]  unload_pos1_p3,
  input  logic [31:0] unload_data0,
  input  logic [31:0] unload_data1,
  input  logic [1:0]  unload_rvalid,

  output logic        body_start,
  output logic [3:0]  start_seq,
  output logic        start_overflow,
  output logic        si_car_valid,
  output logic [5:0]  si_car_index,
  output logic [31:0] si_car_data,

  output logic        car_valid,
  input  logic        car_ready,
  output logic [5:0]  car_chan,
  output logic [11:0] car_index,
  output logic [63:0] car_data,

  output logic        unload_done,
  output logic        busy
);

  localparam int DEPTH = UNLOAD_LATENCY + 3;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    ISSUING,
    DRAINING
  } mode_t;

  mode_t mode;

  // issue side
  logic [10:0] pair;
  logic [7:0]  issue_phase;
  logic [1:0]  issue_p1;
  logic [4:0]  issue_p2;
  logic [5:0]  issue_p3;
  logic [1:0]  issue_odd_p1;
  logic [4:0]  issue_odd_p2;
  logic [5:0]  issue_odd_p3;
  logic        si_in_flight;
  logic [COUNT_BITS-1:0] outstanding;

  logic issue_si;
  logic issue;
  logic issue_last;

  assign issue_si = (issue_phase == 8'd0) | (issue_phase == 8'd140);
  assign issue = (mode == ISSUING) && (outstanding < COUNT_BITS'(DEPTH)) && (!issue_si || (si_car_ready && !si_in_flight));
  assign issue_last = pair == 11'(BODY_PAIRS - 1);

  // return side
  logic [7:0]  return_phase;
  logic [5:0]  return_si_index;
  logic        return_si;
  logic        push;

  assign return_si = (return_phase == 8'd0) | (return_phase == 8'd140);
  assign push = unload_rvalid[0];

  // output skid
  logic [DEPTH-1:0]    entry_single;
  logic [31:0]         entry_even [DEPTH];
  logic [31:0]         entry_odd [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   filled;
  logic        spare_valid;
  logic [31:0] spare;
  logic [11:0] next_index;

  logic out_free;
  logic pop;
  logic head_single;
  logic [31:0] head_even;
  logic [31:0] head_odd;
  logic last_accepted;

  assign out_free = !car_valid || car_ready;
  assign pop = out_free && (filled != '0);

  // the pointer wraps at DEPTH - 1, and the bound keeps the unused codes defined
  assign head_single = (read_pointer <= POINTER_BITS'(DEPTH - 1)) ? entry_single[read_pointer] : entry_single[0];
  assign head_even = (read_pointer <= POINTER_BITS'(DEPTH - 1)) ? entry_even[read_pointer] : entry_even[0];
  assign head_odd = (read_pointer <= POINTER_BITS'(DEPTH - 1)) ? entry_odd[read_pointer] : entry_odd[0];
  assign last_accepted = car_valid && car_ready && (car_index == 12'(2 * DATA_BEATS - 2));

  assign busy = mode != IDLE;
  logic clock_request;
  logic gated_clk;

  assign clock_request = passes_done | (mode != IDLE) | unload_done | body_start | si_car_valid | car_valid | (unload_req != 2'b00);

  clock_gate gate (
    .clk       (clk),
    .enable    (rst | clock_request),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // sequence
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mode <= IDLE;
      body_start <= 1'b0;
      unload_done <= 1'b0;
      car_chan <= '0;
      start_seq <= '0;
      start_overflow <= 1'b0;
    end else begin
      body_start <= 1'b0;
      unload_done <= last_accepted;
      case (mode)
        IDLE: begin
          if (passes_done) begin
            mode <= PENDING;
            car_chan <= body_chan;
            start_seq <= body_seq;
            start_overflow <= body_overflow;
          end
        end
        PENDING: begin
          if (si_idle) begin
            mode <= ISSUING;
            body_start <= 1'b1;
          end
        end
        ISSUING: begin
          if (issue && issue_last) begin
            mode <= DRAINING;
          end
        end
        default: begin
          if (last_accepted) begin
            mode <= IDLE;
          end
        end
      endcase
    end
  end

  // read issue, natural carrier order
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      unload_req <= 2'b00;
      si_in_flight <= 1'b0;
      outstanding <= '0;
    end else begin
      unload_req <= {issue, issue};
      if (issue && issue_si) begin
        si_in_flight <= 1'b1;
      end else if (push && return_si) begin
        si_in_flight <= 1'b0;
      end
      outstanding <= outstanding + COUNT_BITS'(issue) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mode == PENDING) begin
      pair <= '0;
      issue_phase <= '0;
      issue_p1 <= 2'd0;
      issue_p2 <= 5'd0;
      issue_p3 <= 6'd0;
      issue_odd_p1 <= 2'd1;
      issue_odd_p2 <= 5'd11;
      issue_odd_p3 <= 6'd12;
    end else if (issue) begin
      pair <= pair + 11'd1;
      issue_phase <= (issue_phase == 8'd208) ? 8'd0 : issue_phase + 8'd2;
      issue_p1 <= issue_p1 ^ 2'd2;
      issue_p2 <= (issue_p2 >= 5'd5) ? issue_p2 - 5'd5 : issue_p2 + 5'd22;
      issue_p3 <= (issue_p3 >= 6'd11) ? issue_p3 - 6'd11 : issue_p3 + 6'd24;
      issue_odd_p1 <= issue_odd_p1 ^ 2'd2;
      issue_odd_p2 <= (issue_odd_p2 >= 5'd5) ? issue_odd_p2 - 5'd5 : issue_odd_p2 + 5'd22;
      issue_odd_p3 <= (issue_odd_p3 >= 6'd11) ? issue_odd_p3 - 6'd11 : issue_odd_p3 + 6'd24;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      unload_pos0_p1 <= issue_p1;
      unload_pos0_p2 <= issue_p2;
      unload_pos0_p3 <= issue_p3;
      unload_pos1_p1 <= issue_odd_p1;
      unload_pos1_p2 <= issue_odd_p2;
      unload_pos1_p3 <= issue_odd_p3;
    end
  end

  // si diversion
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      si_car_valid <= 1'b0;
    end else begin
      si_car_valid <= push && return_si;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mode == PENDING) begin
      return_phase <= '0;
      return_si_index <= '0;
    end else if (push) begin
      return_phase <= (return_phase == 8'd208) ? 8'd0 : return_phase + 8'd2;
      if (return_si) begin
        return_si_index <= return_si_index + 6'd1;
      end
    end
    if (push && return_si) begin
      si_car_index <= return_si_index;
      si_car_data <= unload_data0;
    end
  end

  // skid entries
  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry_single[write_pointer] <= return_si;
      entry_even[write_pointer] <= return_si ? unload_data1 : unload_data0;
      entry_odd[write_pointer] <= unload_data1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      filled <= filled + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // beat packing, two data carriers a beat
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      car_valid <= 1'b0;
      spare_valid <= 1'b0;
      next_index <= '0;
    end else begin
      if (mode == PENDING) begin
        next_index <= '0;
      end
      if (pop) begin
        if (spare_valid || !head_single) begin
          car_valid <= 1'b1;
          next_index <= next_index + 12'd2;
        end else begin
          car_valid <= 1'b0;
        end
        if (spare_valid) begin
          spare_valid <= !head_single;
        end else begin
          spare_valid <= head_single;
        end
      end else if (out_free) begin
        car_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      if (spare_valid) begin
        car_data <= {head_even, spare};
        spare <= head_odd;
      end else begin
        car_data <= {head_odd, head_even};
        spare <= head_even;
      end
    end
  end

  // the index is known from reset on, since the last-beat compare reads it
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      car_index <= '0;
    end else if (pop) begin
      car_index <= next_index;
    end
  end

endmodule
