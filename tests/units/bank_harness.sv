`timescale 1ps/1ps
// One bank wrapper of the body store against release 1.4's bank, one fakeram_256x64 on the store's register
// clock. Built with BANK_DERIVATIVE defined, it takes the derivative's two-macro wrapper
// (rtl/derivative_128x64/sram_256x64.sv); without it, the base's gated one-macro wrapper (rtl/sram_256x64.sv).
module bank_harness;

  localparam int HALF_PERIOD = 500;
  localparam int WORDS = 243;
  localparam int RANDOM_CYCLES = 4000;
`ifdef BANK_DERIVATIVE
  localparam string LAYOUT = "derivative";
  localparam int MACROS = 2;
`else
  localparam string LAYOUT = "base";
  localparam int MACROS = 1;
`endif

  // clocks
  // The store's clock gate is modelled on the free clock: open in every cycle with an access, open or shut at
  // random in idle cycles. Its output comes a cell delay after the free clock, as the store's does, so a macro
  // clocked behind the store's gate instead of from ungated_clk shows.
  localparam int STORE_GATE_DELAY = 20;

  logic ungated_clk = 1'b0;
  logic store_open = 1'b0;
  logic store_gated_clk;
  logic clk = 1'b0;

  always #(HALF_PERIOD) ungated_clk = ~ungated_clk;

  clock_gate store_gate (
    .clk       (ungated_clk),
    .enable    (store_open),
    .scan_en   (1'b0),
    .gated_clk (store_gated_clk)
  );

  always @(store_gated_clk) clk <= #(STORE_GATE_DELAY) store_gated_clk;

  // bank under test and release 1.4's bank, one macro clocked on every edge of the store's clock
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic [63:0] expected_data;

  sram_256x64 dut (
    .clk         (clk),
    .ungated_clk (ungated_clk),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  fakeram_256x64 reference (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (expected_data)
  );

  // the wrapper's macros: the derivative's two halves, chosen by address bit 7, or the base's one macro
  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;

`ifdef BANK_DERIVATIVE
  assign macro_clk = {dut.half[1].macro.clk, dut.half[0].macro.clk};
  assign macro_enable = {dut.half[1].macro.ce_in, dut.half[0].macro.ce_in};
  assign macro_write = {dut.half[1].macro.we_in, dut.half[0].macro.we_in};
`else
  // the base passes write to the macro as release 1.4 did, so a write counts only with the chip enable
  assign macro_clk = dut.macro.clk;
  assign macro_enable = dut.macro.ce_in;
  assign macro_write = dut.macro.we_in && dut.macro.ce_in;
`endif

  function automatic int macro_of(input logic [7:0] at);
    return MACROS == 2 ? int'(at[7]) : 0;
  endfunction

  // random numbers
  bit [31:0] state = 32'h1;

  function automatic bit [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(input int range);
    return int'(draw() % range);
  endfunction

  // failures
  // Up to 30 of each kind are shown, so that one kind of failure on every edge does not hide another.
  int failures = 0;
  int shown [string];

  task automatic fail(input string kind, input string message);
    failures++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 30) $display("FAIL %0t: %s: %s", $time, kind, message);
  endtask

  // hub sample and enables, taken at the free clock's edge from the values before it
  // The macros and the select register change by nonblocking assignment or after the store gate's delay, so
  // these reads see the values ahead of the edge's own updates.
  int          cycle = 0;
  logic        read_at_edge = 1'b0;
  logic [7:0]  read_address = '0;
  logic [1:0]  access_at_edge = '0;
  logic        write_at_edge = 1'b0;
  logic        store_at_edge = 1'b0;
  logic        any_read = 1'b0;
  logic [7:0]  last_read_address = '0;
  int          reads_checked = 0;
  int          half_reads [2] = '{0, 0};
  int          held_select_reads = 0;
  int          switched_reads = 0;

  // the word of the last read, held until the next access of its macro
  logic        holding = 1'b0;
  logic [63:0] held_word = '0;
  int          held_macro = 0;
  int          held_cycles [2] = '{0, 0};
  int          held_over_writes = 0;
  int          writes_after_read = 0;
  int          changed_by_write = 0;

  always @(posedge ungated_clk) begin
    cycle++;

    if (read_at_edge) begin
      reads_checked++;
      half_reads[read_address[7]]++;
      if (!enable && address[7] != read_address[7]) held_select_reads++;
      if (enable && address[7] != read_address[7]) switched_reads++;
      if (read_data !== expected_data) begin
        fail("read", $sformatf("cycle %0d, read of %0d gives %h, one macro gives %h (address input now %0d, enable %b)",
                               cycle, read_address, read_data, expected_data, address, enable));
      end
      holding = 1'b1;
      held_word = read_data;
      held_macro = macro_of(read_address);
    end else if (holding && access_at_edge[held_macro]) begin
      // a write to the macro of the last read: the macro's read port shows the written word's old value
      holding = 1'b0;
      writes_after_read++;
      if (read_data !== held_word) changed_by_write++;
    end else if (holding) begin
      held_cycles[store_at_edge]++;
      if (write_at_edge) held_over_writes++;
      if (read_data !== held_word) begin
        string edge_kind;
        edge_kind = write_at_edge ? "a write to the other macro" : "no access";
        fail("hold", $sformatf("cycle %0d, read data of %0d changed from %h to %h at an edge with %s (store gate %s)",
                               cycle, last_read_address, held_word, read_data, edge_kind,
                               store_at_edge ? "open" : "shut"));
      end
    end

    for (int h = 0; h < MACROS; h++) begin
      logic addressed;
      addressed = enable && macro_of(address) == h;
      if (macro_enable[h] !== addressed) begin
        fail("enable", $sformatf("cycle %0d, macro %0d chip enable %b for enable %b at address %0d",
                                 cycle, h, macro_enable[h], enable, address));
      end
      if (macro_write[h] !== (addressed && write)) begin
        fail("enable", $sformatf("cycle %0d, macro %0d write enable %b for enable %b write %b at address %0d",
                                 cycle, h, macro_write[h], enable, write, address));
      end
      access_at_edge[h] = addressed;
    end

    if (enable && !store_open) fail("harness", $sformatf("cycle %0d, access with the store's gate shut", cycle));
    read_at_edge = enable && !write;
    write_at_edge = enable && write;
    store_at_edge = store_open;
    read_address = address;
    if (read_at_edge) begin
      any_read = 1'b1;
      last_read_address = address;
    end
  end

  // macro clock edges, counted from one falling edge of the free clock to the next
  // Each edge must come with the free clock's, not the store gate's delay after it.
  int macro_edges [2] = '{0, 0};
  int idle_cycles [2] = '{0, 0};
  int stopped_cycles [2] = '{0, 0};

  for (genvar h = 0; h < MACROS; h++) begin : edges
    always @(posedge macro_clk[h]) begin
      int lag;
      macro_edges[h]++;
      lag = int'($time % (2 * HALF_PERIOD)) - HALF_PERIOD;
      if (lag != 0) begin
        fail("source", $sformatf("cycle %0d, macro %0d clock rises %0d ps after the free clock", cycle, h, lag));
      end
    end
  end

`ifdef BANK_DERIVATIVE
  // select register, checked once the edge's updates have settled
  logic select_before = 1'b0;
  logic select_known = 1'b0;
  int   held_selects = 0;
  int   selects_over_writes = 0;
`endif

  always @(negedge ungated_clk) begin
    for (int h = 0; h < MACROS; h++) begin
      if (macro_edges[h] != 0 && access_at_edge == '0) begin
        fail("clock", $sformatf("cycle %0d, macro %0d clock has %0d rising edges in an idle cycle (store gate %s)",
                                cycle, h, macro_edges[h], store_at_edge ? "open" : "shut"));
      end
      if (macro_edges[h] != 0 && access_at_edge != '0 && !access_at_edge[h]) begin
        fail("clock", $sformatf("cycle %0d, macro %0d clock has %0d rising edges in a cycle that accesses the other macro",
                                cycle, h, macro_edges[h]));
      end
      if (macro_edges[h] != 1 && access_at_edge[h]) begin
        fail("clock", $sformatf("cycle %0d, macro %0d clock has %0d rising edges in a cycle that accesses it",
                                cycle, h, macro_edges[h]));
      end
      if (!access_at_edge[h] && macro_edges[h] == 0) stopped_cycles[h]++;
      macro_edges[h] = 0;
    end
    if (access_at_edge == '0) idle_cycles[store_at_edge]++;

`ifdef BANK_DERIVATIVE
    if (any_read) begin
      if (dut.read_half !== last_read_address[7]) begin
        fail("select", $sformatf("cycle %0d, select register %b, last read was of %0d", cycle, dut.read_half,
                                 last_read_address));
      end
      if (select_known && !read_at_edge) begin
        held_selects++;
        if (write_at_edge) selects_over_writes++;
        if (dut.read_half !== select_before) begin
          string edge_kind;
          edge_kind = write_at_edge ? "a write" : "no access";
          fail("select", $sformatf("cycle %0d, select register changed from %b to %b at an edge with %s", cycle,
                                   select_before, dut.read_half, edge_kind));
        end
      end
      select_before = dut.read_half;
      select_known = 1'b1;
    end
`endif
  end

  // stimulus
  // Inputs change a little after the rising edge, as they do from the body store's registers, so the clock
  // gates' latches are closed when they move. The store's gate is open in every cycle with an access.
  localparam int INPUT_DELAY = 100;

  typedef enum int {STORE_RANDOM, STORE_OPEN, STORE_SHUT} store_t;

  task automatic next_cycle();
    @(posedge ungated_clk);
    #(INPUT_DELAY);
  endtask

  task automatic access(input logic is_write, input int at);
    next_cycle();
    enable = 1'b1;
    store_open = 1'b1;
    write = is_write;
    address = 8'(at);
    write_data = {draw(), draw()};
  endtask

  task automatic read(input int at);
    access(1'b0, at);
  endtask

  task automatic write_word(input int at);
    access(1'b1, at);
  endtask

  // an idle bank shows the head of its write queue on the address input, while the store's gate is open for
  // other work or shut
  task automatic idle(input int cycles, input int at, input logic queued_write, input store_t store = STORE_RANDOM);
    repeat (cycles) begin
      next_cycle();
      enable = 1'b0;
      store_open = store == STORE_OPEN || (store == STORE_RANDOM && pick(2) == 0);
      write = queued_write;
      address = 8'(at);
      write_data = {draw(), draw()};
    end
  endtask

  function automatic int other_half(input int at);
    return at < 128 ? 128 + pick(WORDS - 128) : pick(128);
  endfunction

  int seed = 1;
  int last_address = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    state = 32'(seed) * 32'h9e3779b9 + 32'h1;
    if (state == 0) state = 32'h1;

    // fill, alternating between the halves
    idle(2, 0, 1'b0);
    for (int w = 0; w < 128; w++) begin
      write_word(w);
      if (128 + w < WORDS) write_word(128 + w);
    end

    // a read, then idle cycles while a write to the other half waits
    for (int gap = 1; gap <= 4; gap++) begin
      read(20);
      idle(gap, 200, 1'b1);
      write_word(200);
      read(20);
      idle(gap, 200, 1'b0);
      read(200);
      idle(gap, 20, 1'b1);
      write_word(20);
      read(200);
      idle(gap, 20, 1'b0);
      write_word(20);
      read(20);
      read(200);
    end

    // alternating back-to-back reads
    for (int w = 0; w < 16; w++) begin
      read(w);
      read(128 + w);
    end

    // back-to-back reads and writes, on the same and the other half
    read(5);
    write_word(133);
    read(6);
    write_word(133);
    read(133);
    write_word(133);
    read(133);
    write_word(7);
    write_word(140);
    read(7);
    read(140);
    write_word(242);
    read(242);
    read(0);
    write_word(0);
    read(0);

    // long idle spans with the macro clocks stopped, the store's gate open, shut and either
    read(77);
    idle(10, 177, 1'b1);
    read(177);
    idle(10, 77, 1'b0);
    read(77);
    idle(12, 177, 1'b1, STORE_SHUT);
    read(177);
    idle(12, 77, 1'b0, STORE_OPEN);
    read(77);

    // reads of words written before long idle spans, with the store's gate shut and open
    write_word(61);
    write_word(191);
    idle(40, 61, 1'b0, STORE_SHUT);
    read(61);
    idle(40, 191, 1'b1, STORE_OPEN);
    read(191);
    write_word(62);
    idle(40, 62, 1'b0);
    read(62);

    // random sequence, with an idle span of up to 24 cycles now and then
    last_address = 0;
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      int at;
      int kind;
      at = pick(2) == 0 ? other_half(last_address) : pick(WORDS);
      kind = pick(20);
      if (kind < 8) begin
        read(at);
        last_address = at;
      end else if (kind < 14) begin
        write_word(at);
        last_address = at;
      end else if (kind < 19) begin
        idle(1 + pick(4), at, pick(2) == 0);
      end else begin
        idle(5 + pick(20), at, pick(2) == 0, store_t'(pick(3)));
      end
    end

    idle(3, 0, 1'b0);

    // coverage
    if (reads_checked == 0) fail("coverage", "no read checked");
    for (int h = 0; h < MACROS; h++) begin
      if (stopped_cycles[h] == 0) fail("coverage", $sformatf("macro %0d clock never stopped", h));
    end
    if (idle_cycles[0] == 0 || idle_cycles[1] == 0) fail("coverage", "no idle cycles with the store gate open and shut");
    if (held_cycles[0] == 0 || held_cycles[1] == 0) fail("coverage", "no read data held with the store gate open and shut");
`ifdef BANK_DERIVATIVE
    if (half_reads[0] == 0 || half_reads[1] == 0) fail("coverage", "reads of both halves not seen");
    if (held_select_reads == 0) fail("coverage", "no read sampled while the idle bank showed the other half");
    if (switched_reads == 0) fail("coverage", "no read sampled while the next access went to the other half");
    if (selects_over_writes == 0) fail("coverage", "select register never held over a write");
    if (held_over_writes == 0) fail("coverage", "read data never held over a write to the other half");
`endif
    $display("FIGURE bank %s seed %0d cycles %0d reads %0d lower %0d upper %0d held_select %0d switched %0d idle %0d",
             LAYOUT, seed, cycle, reads_checked, half_reads[0], half_reads[1], held_select_reads, switched_reads,
             idle_cycles[0] + idle_cycles[1]);
    $display("FIGURE bank %s idle cycles with the store gate shut %0d open %0d, clock stopped %s", LAYOUT,
             idle_cycles[0], idle_cycles[1],
             MACROS == 2 ? $sformatf("lower %0d upper %0d", stopped_cycles[0], stopped_cycles[1])
                         : $sformatf("%0d", stopped_cycles[0]));
    $display("FIGURE bank %s read data held with the store gate shut %0d open %0d, over writes to the other half %0d",
             LAYOUT, held_cycles[0], held_cycles[1], held_over_writes);
    $display("FIGURE bank %s writes to the last read's macro before the next read %0d, %0d of them changed the read data",
             LAYOUT, writes_after_read, changed_by_write);
`ifdef BANK_DERIVATIVE
    $display("FIGURE bank %s select held %0d over writes %0d", LAYOUT, held_selects, selects_over_writes);
`endif
    if (failures == 0) begin
      $display("PASS bank %s seed %0d", LAYOUT, seed);
    end else begin
      $display("FAIL bank %s seed %0d: %0d failures", LAYOUT, seed, failures);
    end
    $finish;
  end

endmodule
