`timescale 1ps/1ps
module bank_harness;

  localparam int HALF_PERIOD = 500;
  localparam int WORDS = 243;
  localparam int RANDOM_CYCLES = 4000;

  // clock
  logic clk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;

  // bank under test and the one-macro reference
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic [63:0] expected_data;

  sram_256x64 dut (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  fakeram_256x64 reference (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (expected_data)
  );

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
  int failures = 0;

  task automatic fail(input string kind, input string message);
    failures++;
    if (failures <= 30) $display("FAIL %0t: %s: %s", $time, kind, message);
  endtask

  // hub sample and enables, taken from the values before the edge
  // The macros and the select register change by nonblocking assignment, so these reads see the values ahead of
  // the edge's own updates.
  int          cycle = 0;
  logic        read_at_edge = 1'b0;
  logic [7:0]  read_address = '0;
  logic [1:0]  access_at_edge = '0;
  logic        write_at_edge = 1'b0;
  logic        any_read = 1'b0;
  logic [7:0]  last_read_address = '0;
  int          reads_checked = 0;
  int          half_reads [2] = '{0, 0};
  int          held_select_reads = 0;
  int          switched_reads = 0;
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;

  assign macro_enable = {dut.half[1].macro.ce_in, dut.half[0].macro.ce_in};
  assign macro_write = {dut.half[1].macro.we_in, dut.half[0].macro.we_in};

  always @(posedge clk) begin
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
    end

    for (int h = 0; h < 2; h++) begin
      logic addressed;
      addressed = enable && address[7] == h[0];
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

    read_at_edge = enable && !write;
    write_at_edge = enable && write;
    read_address = address;
    if (read_at_edge) begin
      any_read = 1'b1;
      last_read_address = address;
    end
  end

  // macro clock edges, counted from one falling edge of clk to the next
  int macro_edges [2] = '{0, 0};
  int idle_cycles = 0;
  int stopped_cycles [2] = '{0, 0};

  always @(posedge dut.half[0].macro.clk) macro_edges[0]++;
  always @(posedge dut.half[1].macro.clk) macro_edges[1]++;

  // select register, checked once the edge's updates have settled
  logic select_before = 1'b0;
  logic select_known = 1'b0;
  int   held_selects = 0;
  int   held_over_writes = 0;

  always @(negedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (macro_edges[h] != 0 && access_at_edge == '0) begin
        fail("clock", $sformatf("cycle %0d, macro %0d clock has %0d rising edges in an idle cycle", cycle, h,
                                macro_edges[h]));
      end
      if (macro_edges[h] != 0 && access_at_edge[1-h]) begin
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
    if (access_at_edge == '0) idle_cycles++;

    if (any_read) begin
      if (dut.read_half !== last_read_address[7]) begin
        fail("select", $sformatf("cycle %0d, select register %b, last read was of %0d", cycle, dut.read_half,
                                 last_read_address));
      end
      if (select_known && !read_at_edge) begin
        held_selects++;
        if (write_at_edge) held_over_writes++;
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
  end

  // stimulus
  // Inputs change a little after the rising edge, as they do from the body store's registers, so the clock
  // gates' latches are closed when they move.
  localparam int INPUT_DELAY = 100;

  task automatic next_cycle();
    @(posedge clk);
    #(INPUT_DELAY);
  endtask

  task automatic access(input logic is_write, input int at);
    next_cycle();
    enable = 1'b1;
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

  // an idle bank shows the head of its write queue on the address input
  task automatic idle(input int cycles, input int at, input logic queued_write);
    repeat (cycles) begin
      next_cycle();
      enable = 1'b0;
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

    // long idle spans with the macro clocks stopped
    read(77);
    idle(10, 177, 1'b1);
    read(177);
    idle(10, 77, 1'b0);
    read(77);

    // random sequence
    last_address = 0;
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      int at;
      int kind;
      at = pick(2) == 0 ? other_half(last_address) : pick(WORDS);
      kind = pick(10);
      if (kind < 4) begin
        read(at);
        last_address = at;
      end else if (kind < 7) begin
        write_word(at);
        last_address = at;
      end else begin
        idle(1 + pick(4), at, pick(2) == 0);
      end
    end

    idle(3, 0, 1'b0);

    // coverage
    if (reads_checked == 0 || half_reads[0] == 0 || half_reads[1] == 0) fail("coverage", "reads of both halves not seen");
    if (held_select_reads == 0) fail("coverage", "no read sampled while the idle bank showed the other half");
    if (switched_reads == 0) fail("coverage", "no read sampled while the next access went to the other half");
    if (held_over_writes == 0) fail("coverage", "select register never held over a write");
    if (stopped_cycles[0] == 0 || stopped_cycles[1] == 0) fail("coverage", "a macro clock never stopped");
    $display("FIGURE bank seed %0d cycles %0d reads %0d lower %0d upper %0d held_select %0d switched %0d idle %0d",
             seed, cycle, reads_checked, half_reads[0], half_reads[1], held_select_reads, switched_reads, idle_cycles);
    $display("FIGURE bank select held %0d over writes %0d, clock stopped lower %0d upper %0d",
             held_selects, held_over_writes, stopped_cycles[0], stopped_cycles[1]);
    if (failures == 0) begin
      $display("PASS bank seed %0d", seed);
    end else begin
      $display("FAIL bank seed %0d: %0d failures", seed, failures);
    end
    $finish;
  end

endmodule
