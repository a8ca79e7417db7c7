module pass_sequencer #(
  parameter int LANES = 4,
  localparam int PORTS = LANES / 2,
  localparam int ROWS = 48 / LANES
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       body_loaded,
  output logic       passes_done,
  output logic       body_overflow,
  output logic       active,
  output logic [1:0] pass,

  // reads of the body store
  output logic       read_valid [PORTS],
  output logic [1:0] read_q [PORTS],
  output logic [4:0] read_x [PORTS],
  output logic [4:0] read_m [PORTS],
  input  logic [3:0] written,

  // operand file
  output logic       operand_write [PORTS],
  output logic [1:0] operand_unread [PORTS],
  output logic [$clog2(ROWS)-1:0] operand_row,
  output logic       kernel_valid [LANES],
  output logic [5:0] kernel_entry [LANES],
  output logic [3:0] kernel_slot [LANES],
  output logic       kernel_last [LANES],
  output logic [17:0] kernel_tag [LANES],
  input  logic       lane_overflow
);

  localparam int ROW_BITS = $clog2(ROWS);
  localparam int WORDS = 1890;
  localparam int POINTS = 3780;

  // first operand read after the first store read, from the schedule model; pass 2 at L = 4 starts
  // four cycles late, so that its result words wait less for their banks
  localparam int KERNEL_START_PASS1 = (LANES == 2) ? 6 : 5;
  localparam int KERNEL_START_PASS2 = (LANES == 2) ? 9 : 11;
  localparam int KERNEL_START_PASS3 = (LANES == 2) ? 11 : 8;

  typedef struct packed {
    logic [1:0] half;
    logic [4:0] x;
    logic [5:0] z;
    logic [1:0] d0;
    logic [1:0] d1;
    logic [1:0] d2;
    logic [1:0] q;
    logic [4:0] m;
    logic       second;
    logic [4:0] index;
  } read_state_t;

  typedef struct packed {
    logic [5:0] base;
    logic [4:0] x;
    logic [5:0] z;
    logic [1:0] slot_high;
    logic [1:0] slot_low;
    logic [1:0] batch;
    logic       second;
    logic [1:0] q;
    logic [4:0] m;
    logic       parity;
    logic [2:0] n1;
    logic [2:0] n2;
    logic [5:0] p3;
    logic [5:0] row_p3;
  } kernel_state_t;

  // pass 3 read orders, by first need in the kernel order
  function automatic logic [4:0] order_a(logic [4:0] index);
    case (index)
      5'd0:    return 5'd0;
      5'd1:    return 5'd2;
      5'd2:    return 5'd5;
      5'd3:    return 5'd7;
      5'd4:    return 5'd10;
      5'd5:    return 5'd12;
      5'd6:    return 5'd15;
      5'd7:    return 5'd3;
      5'd8:    return 5'd6;
      5'd9:    return 5'd8;
      5'd10:   return 5'd11;
      5'd11:   return 5'd13;
      5'd12:   return 5'd16;
      5'd13:   return 5'd1;
      5'd14:   return 5'd9;
      5'd15:   return 5'd14;
      5'd16:   return 5'd17;
      default: return 5'd4;
    endcase
  endfunction

  // position of word m in the read order, the second DFT of a pair reads no shared word
  function automatic logic [4:0] order_position(logic [4:0] m, logic second);
    case (m)
      5'd0:    return 5'd0;
      5'd1:    return 5'd13;
      5'd2:    return 5'd1;
      5'd3:    return 5'd7;
      5'd4:    return second ? 5'd16 : 5'd17;
      5'd5:    return 5'd2;
      5'd6:    return 5'd8;
      5'd7:    return 5'd3;
      5'd8:    return 5'd9;
      5'd9:    return 5'd14;
      5'd10:   return 5'd4;
      5'd11:   return 5'd10;
      5'd12:   return 5'd5;
      5'd13:   return 5'd11;
      5'd14:   return 5'd15;
      5'd15:   return 5'd6;
      5'd16:   return 5'd12;
      default: return 5'd16;
    endcase
  endfunction

  function automatic logic [4:0] mod24(logic [5:0] value);
    if (value >= 6'd48) begin
      return 5'(value - 6'd48);
    end
    if (value >= 6'd24) begin
      return 5'(value - 6'd24);
    end
    return 5'(value);
  endfunction

  function automatic logic [4:0] next_x(logic [4:0] x);
    return (x == 5'd26) ? 5'd0 : x + 5'd1;
  endfunction

  function automatic logic [5:0] next_z(logic [5:0] z);
    return (z == 6'd34) ? 6'd0 : z + 6'd1;
  endfunction

  function automatic logic [1:0] next_digit(logic [1:0] digit);
    return (digit == 2'd2) ? 2'd0 : digit + 2'd1;
  endfunction

  // store key of a read
  function automatic logic [11:0] read_key(logic [1:0] number, read_state_t s);
    logic [1:0] q;
    logic [4:0] x;
    logic [4:0] m;
    q = '0;
    x = '0;
    m = '0;
    case (number)
      2'd1: begin
        if (s.z == 6'd34) begin
          q = s.half;
          x = s.x;
          m = 5'd17;
        end else if (s.z[0] == 1'b0) begin
          q = s.half;
          x = s.x;
          m = s.z[5:1];
        end else begin
          q = 2'd2 + s.half;
          x = (s.x == 5'd0) ? 5'd26 : s.x - 5'd1;
          m = s.z[5:1];
        end
      end
      2'd2: begin
        q = s.q;
        m = s.m;
        x = {s.d0, 3'b000} + {3'b000, s.d0} + {2'b00, s.d1, 1'b0} + {3'b000, s.d1} + {3'b000, s.d2};
      end
      default: begin
        x = s.x;
        m = s.second ? ((s.index == 5'd16) ? 5'd4 : order_a(s.index)) : order_a(s.index);
        if (!s.second && m == 5'd17) begin
          q = {1'b0, s.q[0]};
        end else begin
          q = {s.q[0], s.second};
        end
      end
    endcase
    return {q, x, m};
  endfunction

  function automatic read_state_t read_next(logic [1:0] number, read_state_t s);
    read_state_t n;
    n = s;
    case (number)
      2'd1: begin
        if (s.half == 2'd0) begin
          n.half = 2'd1;
        end else begin
          n.half = 2'd0;
          n.x = next_x(s.x);
          n.z = next_z(s.z);
        end
      end
      2'd2: begin
        n.d0 = next_digit(s.d0);
        if (s.d0 == 2'd2) begin
          n.d1 = next_digit(s.d1);
          if (s.d1 == 2'd2) begin
            n.d2 = next_digit(s.d2);
            if (s.d2 == 2'd2) begin
              n.q = s.q + 2'd1;
              if (s.q == 2'd3) begin
                n.m = s.m + 5'd1;
              end
            end
          end
        end
      end
      default: begin
        n.index = s.index + 5'd1;
        if ((!s.second && s.index == 5'd17) || (s.second && s.index == 5'd16)) begin
          n.index = '0;
          n.second = !s.second;
          if (s.second) begin
            n.q[0] = !s.q[0];
            if (s.q[0]) begin
              n.x = next_x(s.x);
            end
          end
        end
      end
    endcase
    return n;
  endfunction

  function automatic read_state_t read_first(logic [1:0] number);
    read_state_t s;
    s = '0;
    if (number == 2'd1) begin
      s.x = 5'd26;
      s.z = 6'd34;
    end
    return s;
  endfunction

  // one point of the kernel stream: entry, slot, last and tag
  function automatic logic [28:0] kernel_point(logic [1:0] number, kernel_state_t s);
    logic [5:0] entry;
    logic [3:0] slot;
    logic last;
    logic [1:0] role;
    logic [2:0] row;
    logic [1:0] q;
    logic [4:0] x;
    logic [4:0] m;
    logic [1:0] low;
    logic [1:0] high;
    logic [4:0] position;
    logic [4:0] word;
    logic half;
    entry = '0;
    slot = '0;
    last = 1'b0;
    role = '0;
    row = '0;
    q = '0;
    x = '0;
    m = '0;
    case (number)
      2'd1: begin
        slot = {2'b00, s.slot_low};
        last = s.slot_low == 2'd3;
        case (s.slot_low)
          2'd0:    entry = s.base;
          2'd1:    entry = (s.base < 6'd3) ? s.base + 6'd45 : s.base - 6'd3;
          2'd2:    entry = s.base + 6'd2;
          default: entry = (s.base < 6'd1) ? s.base + 6'd47 : s.base - 6'd1;
        endcase
        if (s.z == 6'd34) begin
          role = 2'd2;
          x = s.x;
        end else if (s.z[0] == 1'b0) begin
          role = 2'd0;
        end else begin
          role = 2'd1;
          x = (s.x == 5'd0) ? 5'd26 : s.x - 5'd1;
          m = s.z[5:1];
        end
      end
      2'd2: begin
        slot = {s.slot_high, 2'b00} - {2'b00, s.slot_high} + {2'b00, s.slot_low};
        last = s.slot_high == 2'd2 && s.slot_low == 2'd2;
        low = s.slot_low;
        high = s.slot_high;
        // the second row of the last batch starts one word back
        if (s.second && s.m != 5'd17 && s.batch == 2'd2) begin
          if (s.slot_low == 2'd0) begin
            low = 2'd2;
            high = (s.slot_high == 2'd0) ? 2'd2 : s.slot_high - 2'd1;
          end else begin
            low = s.slot_low - 2'd1;
          end
        end
        position = {3'b000, high} + {2'b00, low, 1'b0} + {3'b000, low} + {s.batch, 3'b000} + {3'b000, s.batch};
        word = mod24({1'b0, s.base[4:0]} + {1'b0, position});
        entry = {word, s.second};
        if (!s.second) begin
          row = {1'b0, s.batch};
        end else if (s.m == 5'd17) begin
          row = 3'd3 + {1'b0, s.batch};
        end else begin
          row = 3'd3 + {1'b0, next_digit(s.batch)};
        end
        q = s.q;
        m = s.m;
      end
      default: begin
        slot = {1'b0, s.n2};
        last = s.n2 == 3'd6;
        if (s.p3 == 6'd34) begin
          word = mod24({1'b0, s.base[4:0]} + 6'd16);
          half = s.second;
        end else begin
          position = order_position(s.p3[5:1], s.second);
          word = mod24({1'b0, s.base[4:0]} + (s.second ? 6'd18 : 6'd0) + {1'b0, position});
          half = s.p3[0];
        end
        entry = {word, half};
        row = s.n1;
        q = {s.q[0], s.second};
        x = s.x;
      end
    endcase
    return {entry, slot, last, s.parity, row, role, q, x, m};
  endfunction

  function automatic kernel_state_t kernel_next(logic [1:0] number, kernel_state_t s);
    kernel_state_t n;
    n = s;
    case (number)
      2'd1: begin
        n.slot_low = s.slot_low + 2'd1;
        if (s.slot_low == 2'd3) begin
          n.base = (s.base >= 6'd44) ? s.base - 6'd44 : s.base + 6'd4;
          n.x = next_x(s.x);
          n.z = next_z(s.z);
        end
      end
      2'd2: begin
        n.slot_low = next_digit(s.slot_low);
        if (s.slot_low == 2'd2) begin
          n.slot_high = next_digit(s.slot_high);
          if (s.slot_high == 2'd2) begin
            n.second = !s.second;
            if (s.second) begin
              n.batch = next_digit(s.batch);
              if (s.batch == 2'd2) begin
                n.base = {1'b0, mod24({1'b0, s.base[4:0]} + 6'd3)};
                n.parity = !s.parity;
                n.q = s.q + 2'd1;
                if (s.q == 2'd3) begin
                  n.m = s.m + 5'd1;
                end
              end
            end
          end
        end
      end
      default: begin
        n.n2 = s.n2 + 3'd1;
        n.p3 = (s.p3 >= 6'd30) ? s.p3 - 6'd30 : s.p3 + 6'd5;
        if (s.n2 == 3'd6) begin
          n.n2 = '0;
          n.n1 = s.n1 + 3'd1;
          n.row_p3 = s.row_p3 + 6'd7;
          n.p3 = s.row_p3 + 6'd7;
          if (s.n1 == 3'd4) begin
            n.n1 = '0;
            n.row_p3 = '0;
            n.p3 = '0;
            n.parity = !s.parity;
            n.second = !s.second;
            if (s.second) begin
              n.base = {1'b0, mod24({1'b0, s.base[4:0]} + 6'd11)};
              n.q[0] = !s.q[0];
              if (s.q[0]) begin
                n.x = next_x(s.x);
              end
            end
          end
        end
      end
    endcase
    return n;
  endfunction

  function automatic kernel_state_t kernel_first(logic [1:0] number);
    kernel_state_t s;
    s = '0;
    if (number == 2'd1) begin
      s.base = 6'd4;
    end
    return s;
  endfunction

  logic gated_clk;

  // pass control
  logic [10:0] read_left;
  logic [11:0] kernel_left;
  logic [3:0]  kernel_wait;
  logic [10:0] write_count;
  logic        pass_end;
  logic        start;
  logic [1:0]  start_pass;
  logic        overflow;
  read_state_t read_state;
  kernel_state_t kernel_state;
  logic [ROW_BITS-1:0] issue_row;

  assign pass_end = pass != 2'd0 && write_count == 11'(WORDS);
  assign start = (pass == 2'd0 && body_loaded) || (pass_end && pass != 2'd3);
  assign start_pass = (pass == 2'd0) ? 2'd1 : pass + 2'd1;

  logic [3:0] kernel_wait_first;
  logic       issue;

  always_comb begin
    case (start_pass)
      2'd1:    kernel_wait_first = 4'(KERNEL_START_PASS1);
      2'd2:    kernel_wait_first = 4'(KERNEL_START_PASS2);
      default: kernel_wait_first = 4'(KERNEL_START_PASS3);
    endcase
  end

  logic       emit;

  assign issue = read_left != '0;
  assign emit = kernel_left != '0 && kernel_wait == '0;

  // chains of successors, one per port and lane
  read_state_t read_chain [PORTS+1];
  kernel_state_t kernel_chain [LANES+1];

  assign read_chain[0] = read_state;
  assign kernel_chain[0] = kernel_state;

  for (genvar p = 0; p < PORTS; p++) begin : g_read_chain
    assign read_chain[p+1] = read_next(pass, read_chain[p]);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_kernel_chain
    assign kernel_chain[l+1] = kernel_next(pass, kernel_chain[l]);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pass <= 2'd0;
      read_left <= '0;
      kernel_left <= '0;
      kernel_wait <= '0;
      write_count <= '0;
      passes_done <= 1'b0;
      body_overflow <= 1'b0;
      overflow <= 1'b0;
      issue_row <= '0;
    end else begin
      passes_done <= pass_end && pass == 2'd3;
      if (pass == 2'd0 && body_loaded) begin
        overflow <= 1'b0;
      end else if (lane_overflow) begin
        overflow <= 1'b1;
      end
      if (pass_end && pass == 2'd3) begin
        body_overflow <= overflow | lane_overflow;
      end

      if (start) begin
        pass <= start_pass;
        read_left <= (start_pass == 2'd1) ? 11'(WORDS + 2) : 11'(WORDS);
        kernel_left <= 12'(POINTS);
        kernel_wait <= kernel_wait_first;
        write_count <= '0;
        issue_row <= '0;
      end else begin
        if (pass_end) begin
          pass <= 2'd0;
        end
        write_count <= write_count + 11'(written);
        if (issue) begin
          read_left <= (read_left > 11'(PORTS)) ? read_left - 11'(PORTS) : '0;
          issue_row <= (issue_row == ROW_BITS'(ROWS - 1)) ? '0 : issue_row + 1'b1;
        end
        if (kernel_wait != '0) begin
          kernel_wait <= kernel_wait - 4'd1;
        end
        if (emit) begin
          kernel_left <= (kernel_left > 12'(LANES)) ? kernel_left - 12'(LANES) : '0;
        end
      end
    end
  end

  // stream state
  always_ff @(posedge gated_clk) begin
    if (start) begin
      read_state <= read_first(start_pass);
      kernel_state <= kernel_first(start_pass);
    end else begin
      if (issue) begin
        read_state <= read_chain[PORTS];
      end
      if (emit) begin
        kernel_state <= kernel_chain[LANES];
      end
    end
  end

  // read ports
  logic [11:0] port_key [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_read_port
    assign port_key[p] = read_key(pass, read_chain[p]);

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        read_valid[p] <= 1'b0;
      end else begin
        read_valid[p] <= issue && read_left > 11'(p);
      end
    end

    always_ff @(posedge gated_clk) begin
      read_q[p] <= port_key[p][11:10];
      read_x[p] <= port_key[p][9:5];
      read_m[p] <= port_key[p][4:0];
    end
  end

  // operand writes, three cycles after the read; pass 1 reads the two lead words for their second
  // halves and the last two words for their first halves
  logic                port_valid_delay [3][PORTS];
  logic [1:0]          port_lead_delay [3][PORTS];
  logic [1:0]          read_lead [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_lead
    always_ff @(posedge gated_clk) begin
      read_lead[p][0] <= pass == 2'd1 && read_left > 11'(WORDS + p);
      read_lead[p][1] <= pass == 2'd1 && read_left <= 11'(2 + p);
    end
  end

  always_ff @(posedge gated_clk) begin
    port_lead_delay[0] <= read_lead;
    port_lead_delay[1] <= port_lead_delay[0];
    port_lead_delay[2] <= port_lead_delay[1];
  end

  logic [ROW_BITS-1:0] row_delay [3];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          port_valid_delay[s][p] <= 1'b0;
        end
      end
    end else begin
      port_valid_delay[0] <= read_valid;
      port_valid_delay[1] <= port_valid_delay[0];
      port_valid_delay[2] <= port_valid_delay[1];
    end
  end

  logic [ROW_BITS-1:0] read_row;

  always_ff @(posedge gated_clk) begin
    read_row <= issue_row;
    row_delay[0] <= read_row;
    row_delay[1] <= row_delay[0];
    row_delay[2] <= row_delay[1];
  end

  assign operand_write = port_valid_delay[2];
  assign operand_unread = port_lead_delay[2];
  assign operand_row = row_delay[2];

  // kernel stream, registered where the operand file registers its read address
  for (genvar l = 0; l < LANES; l++) begin : g_kernel
    logic [28:0] point;

    assign point = kernel_point(pass, kernel_chain[l]);
    assign kernel_valid[l] = emit && kernel_left > 12'(l);
    assign kernel_entry[l] = point[28:23];
    assign kernel_slot[l] = point[22:19];
    assign kernel_last[l] = point[18];
    assign kernel_tag[l] = point[17:0];
  end

  assign active = pass != 2'd0;

  clock_gate gate (
    .clk       (clk),
    .enable    (rst | body_loaded | active | passes_done),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(body_loaded && pass != 2'd0))
        else $error("body loaded while passes run");
      assert (!(pass != 2'd0 && write_count > 11'(WORDS)))
        else $error("more writes than words in a pass");
    end
  end

  initial begin
    assert (LANES == 2 || LANES == 4)
      else $error("the sequencer is scheduled for LANES = 2 and 4 only");
  end

endmodule
