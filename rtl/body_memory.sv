module body_memory #(
  parameter int LANES = 4,
  parameter int UNLOAD_LATENCY = 3,
  parameter int WORD_LANES = 5,
  parameter int QUEUE_DEPTH = 2,
  localparam int PORTS = LANES / 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,

  // loader
  input  logic        load_valid,
  input  logic [1:0]  load_pos_p1,
  input  logic [4:0]  load_pos_p2,
  input  logic [5:0]  load_pos_p3,
  input  logic [63:0] load_data,

  // unloader
  input  logic [1:0]  unload_req,
  input  logic [1:0]  unload_pos0_p1,
  input  logic [4:0]  unload_pos0_p2,
  input  logic [5:0]  unload_pos0_p3,
  input  logic [1:0]  unload_pos1_p1,
  input  logic [4:0]  unload_pos1_p2,
  input  logic [5:0]  unload_pos1_p3,
  output logic [31:0] unload_data0,
  output logic [31:0] unload_data1,
  output logic [1:0]  unload_rvalid,

  // pass reads, data three cycles after the request
  input  logic        read_valid [PORTS],
  input  logic [1:0]  read_q [PORTS],
  input  logic [4:0]  read_x [PORTS],
  input  logic [4:0]  read_m [PORTS],
  output logic [63:0] read_data [PORTS],

  // pass results, one word a lane
  input  logic        word_valid [WORD_LANES],
  input  logic [1:0]  word_q [WORD_LANES],
  input  logic [4:0]  word_x [WORD_LANES],
  input  logic [4:0]  word_m [WORD_LANES],
  input  logic [63:0] word_data [WORD_LANES],
  output logic [3:0]  written
);

  localparam int BANKS = 8;
  localparam int HUB_DELAY = 3;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int POINTER_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;

  // bank rotation masks, bit i belongs to x = i, m = i or m >> 1 = i; they are zero-extended to
  // the full range of their index, so that no read can pass their end
  localparam logic [31:0] BANK_MASK_X2 = 32'(27'b100000000001011111111111110);
  localparam logic [31:0] BANK_MASK_X1 = 32'(27'b100000001010100000001011110);
  localparam logic [31:0] BANK_MASK_M1 = 32'(18'b000110000100100110);
  localparam logic [15:0] BANK_MASK_M2 = 16'(9'b011000000);

  function automatic logic [2:0] key_bank(logic [1:0] q, logic [4:0] x, logic [4:0] m);
    logic high;
    logic middle;
    high = m[0] ^ BANK_MASK_M2[m[4:1]] ^ BANK_MASK_X2[x];
    middle = q[1] ^ BANK_MASK_M1[m] ^ BANK_MASK_X1[x];
    return {high, middle, q[0]};
  endfunction

  function automatic logic [7:0] key_address(logic [4:0] x, logic [4:0] m);
    return {x, 3'b000} + {3'b000, x} + {4'b0000, m[4:1]};
  endfunction

  logic gated_clk;
  logic clock_request;

  // load keys, epoch 0
  logic [1:0] load_q;
  logic [4:0] load_x;
  logic [4:0] load_m;
  logic [2:0] load_bank;
  logic [7:0] load_address;

  always_comb begin
    if (load_pos_p3 == 6'd34) begin
      load_q = {1'b0, load_pos_p1[1]};
      load_x = load_pos_p2;
      load_m = 5'd17;
    end else if (load_pos_p3[0] == 1'b0) begin
      load_q = {1'b0, load_pos_p1[1]};
      load_x = load_pos_p2;
      load_m = load_pos_p3[5:1];
    end else begin
      load_q = {1'b1, load_pos_p1[1]};
      load_x = (load_pos_p2 == 5'd0) ? 5'd26 : load_pos_p2 - 5'd1;
      load_m = load_pos_p3[5:1];
    end
  end

  assign load_bank = key_bank(load_q, load_x, load_m);
  assign load_address = key_address(load_x, load_m);

  // unload keys, epoch 3
  logic [1:0] unload_p1 [2];
  logic [4:0] unload_p2 [2];
  logic [5:0] unload_p3 [2];
  logic [2:0] unload_bank [2];
  logic [7:0] unload_address [2];
  logic       unload_half [2];

  assign unload_p1[0] = unload_pos0_p1;
  assign unload_p2[0] = unload_pos0_p2;
  assign unload_p3[0] = unload_pos0_p3;
  assign unload_p1[1] = unload_pos1_p1;
  assign unload_p2[1] = unload_pos1_p2;
  assign unload_p3[1] = unload_pos1_p3;

  for (genvar u = 0; u < 2; u++) begin : g_unload_key
    logic [1:0] q;
    logic [4:0] m;

    always_comb begin
      if (unload_p3[u] == 6'd34) begin
        q = {1'b0, unload_p1[u][1]};
        m = 5'd17;
        unload_half[u] = unload_p1[u][0];
      end else begin
        q = unload_p1[u];
        m = unload_p3[u][5:1];
        unload_half[u] = unload_p3[u][0];
      end
    end

    assign unload_bank[u] = key_bank(q, unload_p2[u], m);
    assign unload_address[u] = key_address(unload_p2[u], m);
  end

  // pass read keys
  logic [2:0] read_bank [PORTS];
  logic [7:0] read_address [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_read_key
    assign read_bank[p] = key_bank(read_q[p], read_x[p], read_m[p]);
    assign read_address[p] = key_address(read_x[p], read_m[p]);
  end

  // result words and their banks
  logic [2:0] word_bank [WORD_LANES];
  logic [7:0] word_address [WORD_LANES];

  for (genvar w = 0; w < WORD_LANES; w++) begin : g_word_key
    assign word_bank[w] = key_bank(word_q[w], word_x[w], word_m[w]);
    assign word_address[w] = key_address(word_x[w], word_m[w]);
  end

  // bank queues, one word in and one out a cycle
  logic [7:0]            queue_address [BANKS][QUEUE_DEPTH];
  logic [63:0]           queue_data [BANKS][QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_head [BANKS];
  logic [POINTER_BITS-1:0] queue_tail [BANKS];
  logic [QUEUE_BITS-1:0] queue_count [BANKS];
  logic                  queue_push [BANKS];
  logic [7:0]            push_address [BANKS];
  logic [63:0]           push_data [BANKS];
  logic                  queue_pop [BANKS];

  // bank ports
  logic       bank_enable [BANKS];
  logic       bank_write [BANKS];
  logic [7:0] bank_address [BANKS];
  logic [63:0] bank_data [BANKS];
  logic       next_enable [BANKS];
  logic       next_write [BANKS];
  logic [7:0] next_address [BANKS];
  logic [63:0] next_data [BANKS];
  logic [63:0] sram_data [BANKS];
  logic [63:0] hub_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WORD_LANES-1:0] push_match;
    logic [PORTS-1:0] read_match;

    // queue input
    always_comb begin
      queue_push[b] = 1'b0;
      push_address[b] = word_address[0];
      push_data[b] = word_data[0];
      for (int w = WORD_LANES - 1; w >= 0; w--) begin
        push_match[w] = word_valid[w] && word_bank[w] == 3'(b);
        if (push_match[w]) begin
          queue_push[b] = 1'b1;
          push_address[b] = word_address[w];
          push_data[b] = word_data[w];
        end
      end
    end

    // queue head, with the pointer bounded for depths that are not a power of two
    logic [7:0]  head_address;
    logic [63:0] head_data;

    assign head_address = (queue_head[b] <= POINTER_BITS'(QUEUE_DEPTH - 1)) ? queue_address[b][queue_head[b]] : queue_address[b][0];
    assign head_data = (queue_head[b] <= POINTER_BITS'(QUEUE_DEPTH - 1)) ? queue_data[b][queue_head[b]] : queue_data[b][0];

    // port select, reads first and the queue where the bank is free
    always_comb begin
      next_enable[b] = 1'b0;
      next_write[b] = 1'b0;
      next_address[b] = head_address;
      next_data[b] = head_data;
      queue_pop[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        read_match[p] = read_valid[p] && read_bank[p] == 3'(b);
      end
      if (load_valid && load_bank == 3'(b)) begin
        next_enable[b] = 1'b1;
        next_write[b] = 1'b1;
        next_address[b] = load_address;
        next_data[b] = load_data;
      end else if (unload_req[0] && unload_bank[0] == 3'(b)) begin
        next_enable[b] = 1'b1;
        next_address[b] = unload_address[0];
      end else if (unload_req[1] && unload_bank[1] == 3'(b)) begin
        next_enable[b] = 1'b1;
        next_address[b] = unload_address[1];
      end else if (|read_match) begin
        next_enable[b] = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          if (read_match[p]) begin
            next_address[b] = read_address[p];
          end
        end
      end else if (queue_count[b] != '0) begin
        next_enable[b] = 1'b1;
        next_write[b] = 1'b1;
        queue_pop[b] = 1'b1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        queue_head[b] <= '0;
        queue_tail[b] <= '0;
        queue_count[b] <= '0;
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= next_enable[b];
        bank_write[b] <= next_write[b];
        queue_count[b] <= queue_count[b] + QUEUE_BITS'(queue_push[b]) - QUEUE_BITS'(queue_pop[b]);
        if (queue_push[b]) begin
          queue_tail[b] <= (queue_tail[b] == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail[b] + 1'b1;
        end
        if (queue_pop[b]) begin
          queue_head[b] <= (queue_head[b] == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head[b] + 1'b1;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      bank_address[b] <= next_address[b];
      if (next_write[b]) begin
        bank_data[b] <= next_data[b];
      end
      if (queue_push[b]) begin
        queue_address[b][queue_tail[b]] <= push_address[b];
        queue_data[b][queue_tail[b]] <= push_data[b];
      end
      hub_data[b] <= sram_data[b];
    end

    // the macro gates take the store's ungated clock, so that the SRAM clock branch starts ahead of the
    // store's gate; a bank enable holds the store's gate open, so they pass the same edges
    sram_256x64 sram (
      .clk         (gated_clk),
      .ungated_clk (clk),
      .enable      (bank_enable[b]),
      .write       (bank_write[b]),
      .address     (bank_address[b]),
      .write_data  (bank_data[b]),
      .read_data   (sram_data[b])
    );

    // checks
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ($countones(push_match) <= 1)
          else $error("bank %0d: two result words in one cycle", b);
        assert ($countones(read_match) <= 1)
          else $error("bank %0d: two pass reads in one cycle", b);
        assert (int'(load_valid && load_bank == 3'(b)) + int'(unload_req[0] && unload_bank[0] == 3'(b))
                + int'(unload_req[1] && unload_bank[1] == 3'(b)) + $countones(read_match) <= 1)
          else $error("bank %0d: two requests in one cycle", b);
        assert (!(queue_count[b] == QUEUE_BITS'(QUEUE_DEPTH) && queue_push[b] && !queue_pop[b]))
          else $error("bank %0d: queue overflow", b);
        assert (!bank_enable[b] || clock_request)
          else $error("bank %0d: enabled while the store's clock gate is shut", b);
      end
    end
  end

  // pops this cycle, for the pass count
  always_comb begin
    written = '0;
    for (int b = 0; b < BANKS; b++) begin
      written = written + 4'(queue_pop[b]);
    end
  end

  // bank of each request, delayed to the hub register
  logic [2:0] read_bank_delay [HUB_DELAY][PORTS];
  logic [2:0] unload_bank_delay [HUB_DELAY][2];
  // the half selects are packed by unit, so each register keeps its unit index in every frontend
  logic [1:0] unload_half_delay [HUB_DELAY];
  logic [1:0] unload_valid_delay [HUB_DELAY];

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      read_bank_delay[0][p] <= read_bank[p];
    end
    for (int u = 0; u < 2; u++) begin
      unload_bank_delay[0][u] <= unload_bank[u];
      unload_half_delay[0][u] <= unload_half[u];
    end
    for (int s = 1; s < HUB_DELAY; s++) begin
      read_bank_delay[s] <= read_bank_delay[s-1];
      unload_bank_delay[s] <= unload_bank_delay[s-1];
      unload_half_delay[s] <= unload_half_delay[s-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int s = 0; s < HUB_DELAY; s++) begin
        unload_valid_delay[s] <= '0;
      end
    end else begin
      unload_valid_delay[0] <= unload_req;
      for (int s = 1; s < HUB_DELAY; s++) begin
        unload_valid_delay[s] <= unload_valid_delay[s-1];
      end
    end
  end

  // hub crossbar
  for (genvar p = 0; p < PORTS; p++) begin : g_read_data
    assign read_data[p] = hub_data[read_bank_delay[HUB_DELAY-1][p]];
  end

  logic [31:0] unload_hub [2];

  for (genvar u = 0; u < 2; u++) begin : g_unload_data
    logic [63:0] word;
    assign word = hub_data[unload_bank_delay[HUB_DELAY-1][u]];
    assign unload_hub[u] = unload_half_delay[HUB_DELAY-1][u] ? word[63:32] : word[31:0];
  end

  // extra unload stages where the latency asks for them
  localparam int EXTRA = UNLOAD_LATENCY - HUB_DELAY;

  if (EXTRA == 0) begin : g_unload_direct
    assign unload_data0 = unload_hub[0];
    assign unload_data1 = unload_hub[1];
    assign unload_rvalid = unload_valid_delay[HUB_DELAY-1];
  end else begin : g_unload_staged
    logic [31:0] stage_data [EXTRA][2];
    logic [1:0]  stage_valid [EXTRA];

    always_ff @(posedge gated_clk) begin
      stage_data[0] <= unload_hub;
      for (int s = 1; s < EXTRA; s++) begin
        stage_data[s] <= stage_data[s-1];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        for (int s = 0; s < EXTRA; s++) begin
          stage_valid[s] <= '0;
        end
      end else begin
        stage_valid[0] <= unload_valid_delay[HUB_DELAY-1];
        for (int s = 1; s < EXTRA; s++) begin
          stage_valid[s] <= stage_valid[s-1];
        end
      end
    end

    assign unload_data0 = stage_data[EXTRA-1][0];
    assign unload_data1 = stage_data[EXTRA-1][1];
    assign unload_rvalid = stage_valid[EXTRA-1];
  end

  initial begin
    assert (UNLOAD_LATENCY >= HUB_DELAY)
      else $error("UNLOAD_LATENCY must be at least %0d", HUB_DELAY);
  end

  // clock gate
  logic queues_busy;
  logic pipe_busy;

  always_comb begin
    queues_busy = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      queues_busy = queues_busy | (queue_count[b] != '0) | bank_enable[b];
    end
    pipe_busy = 1'b0;
    for (int s = 0; s < HUB_DELAY; s++) begin
      pipe_busy = pipe_busy | (|unload_valid_delay[s]);
    end
  end

  assign clock_request = active | load_valid | (|unload_req) | queues_busy | pipe_busy | (|unload_rvalid);

  clock_gate gate (
    .clk       (clk),
    .enable    (rst | clock_request),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load_valid && (|unload_req)))
        else $error("load and unload in one cycle");
      assert (!(unload_req == 2'b11 && unload_bank[0] == unload_bank[1]))
        else $error("unload: carriers in one bank");
    end
  end

endmodule
