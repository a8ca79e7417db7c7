module operand_file #(
  parameter int LANES = 4,
  parameter int ENTRIES = 48,
  localparam int PORTS = LANES / 2,
  localparam int ROWS = ENTRIES / LANES,
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,

  // one row of LANES entries a cycle, two halves of each read word
  input  logic        write_valid [PORTS],
  input  logic [1:0]  write_unread [PORTS],
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [63:0] write_data [PORTS],

  // read address, registered here
  input  logic        read_valid [LANES],
  input  logic [ENTRY_BITS-1:0] read_entry [LANES],
  output logic [31:0] read_data [LANES]
);

  // the address register is kept once for each 16-bit slice to split its fanout
  localparam int SLICES = 2;

  logic gated_clk;
  logic [31:0] entry [ENTRIES];
  logic [ENTRY_BITS-1:0] address [LANES][SLICES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int ROW = e / LANES;
    localparam int COLUMN = e % LANES;

    always_ff @(posedge gated_clk) begin
      if (write_valid[COLUMN / 2] && write_row == ROW_BITS'(ROW)) begin
        entry[e] <= write_data[COLUMN / 2][32 * (COLUMN % 2) +: 32];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_read
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      always_ff @(posedge gated_clk) begin
        if (read_valid[l]) begin
          address[l][s] <= read_entry[l];
        end
      end

      // the address never passes the last entry, and the bound keeps the unused codes defined
      assign read_data[l][16 * s +: 16] = (address[l][s] <= ENTRY_BITS'(ENTRIES - 1)) ? entry[address[l][s]][16 * s +: 16] : '0;
    end
  end

  // live entries, written and not yet read, for the overflow check
  logic live [ENTRIES];
  logic reading [ENTRIES];
  logic writing [ENTRIES];
  logic read_now [LANES];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        read_now[l] <= 1'b0;
      end
    end else begin
      read_now <= read_valid;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      reading[e] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (read_now[l] && address[l][0] == ENTRY_BITS'(e)) begin
          reading[e] = 1'b1;
        end
      end
      writing[e] = write_valid[(e % LANES) / 2] && write_row == ROW_BITS'(e / LANES);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        live[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (writing[e]) begin
          live[e] <= !write_unread[(e % LANES) / 2][e % 2];
        end else if (reading[e]) begin
          live[e] <= 1'b0;
        end
      end
    end
  end

  clock_gate gate (
    .clk       (clk),
    .enable    (rst | active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        assert (!read_valid[l] || read_entry[l] < ENTRY_BITS'(ENTRIES))
          else $error("operand read of entry %0d", read_entry[l]);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!reading[e] || live[e])
          else $error("operand entry %0d read before it is written", e);
        assert (!writing[e] || !live[e] || reading[e])
          else $error("operand file overflow: entry %0d written before it is read", e);
      end
    end
  end

  initial begin
    assert (ENTRIES % LANES == 0)
      else $error("ENTRIES must be a multiple of LANES");
  end

endmodule
