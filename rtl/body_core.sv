module body_core #(
  parameter int LANES = 4,
  parameter int UNLOAD_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // loader
  input  logic        load_valid,
  input  logic [1:0]  load_pos_p1,
  input  logic [4:0]  load_pos_p2,
  input  logic [5:0]  load_pos_p3,
  input  logic [63:0] load_data,
  input  logic        body_loaded,
  input  logic [5:0]  body_chan,
  input  logic [3:0]  body_seq,

  // passes
  output logic        passes_done,
  output logic        body_overflow,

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
  output logic [1:0]  unload_rvalid
);

  localparam int PORTS = LANES / 2;
  localparam int WORD_LANES = 5;
  localparam int OPERAND_ENTRIES = 48;
  localparam int OPERAND_ROWS = OPERAND_ENTRIES / LANES;
  localparam int QUEUE_DEPTH = (LANES == 2) ? 1 : 2;

  logic        active;
  logic [1:0]  pass;
  logic        read_valid [PORTS];
  logic [1:0]  read_q [PORTS];
  logic [4:0]  read_x [PORTS];
  logic [4:0]  read_m [PORTS];
  logic [63:0] read_data [PORTS];
  logic [3:0]  written;
  logic        operand_write [PORTS];
  logic [1:0]  operand_unread [PORTS];
  logic [$clog2(OPERAND_ROWS)-1:0] operand_row;
  logic        kernel_valid [LANES];
  logic [5:0]  kernel_entry [LANES];
  logic [3:0]  kernel_slot [LANES];
  logic        kernel_last [LANES];
  logic [17:0] kernel_tag [LANES];
  logic [31:0] operand_data [LANES];
  logic        word_valid [WORD_LANES];
  logic [1:0]  word_q [WORD_LANES];
  logic [4:0]  word_x [WORD_LANES];
  logic [4:0]  word_m [WORD_LANES];
  logic [63:0] word_data [WORD_LANES];
  logic        lane_overflow;

  pass_sequencer #(
    .LANES (LANES)
  ) sequencer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .body_loaded   (body_loaded),
    .passes_done   (passes_done),
    .body_overflow (body_overflow),
    .active        (active),
    .pass          (pass),
    .read_valid    (read_valid),
    .read_q        (read_q),
    .read_x        (read_x),
    .read_m        (read_m),
    .written       (written),
    .operand_write (operand_write),
    .operand_unread (operand_unread),
    .operand_row   (operand_row),
    .kernel_valid  (kernel_valid),
    .kernel_entry  (kernel_entry),
    .kernel_slot   (kernel_slot),
    .kernel_last   (kernel_last),
    .kernel_tag    (kernel_tag),
    .lane_overflow (lane_overflow)
  );

  body_memory #(
    .LANES          (LANES),
    .UNLOAD_LATENCY (UNLOAD_LATENCY),
    .WORD_LANES     (WORD_LANES),
    .QUEUE_DEPTH    (QUEUE_DEPTH)
  ) memory (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .active         (active),
    .load_valid     (load_valid),
    .load_pos_p1    (load_pos_p1),
    .load_pos_p2    (load_pos_p2),
    .load_pos_p3    (load_pos_p3),
    .load_data      (load_data),
    .unload_req     (unload_req),
    .unload_pos0_p1 (unload_pos0_p1),
    .unload_pos0_p2 (unload_pos0_p2),
    .unload_pos0_p3 (unload_pos0_p3),
    .unload_pos1_p1 (unload_pos1_p1),
    .unload_pos1_p2 (unload_pos1_p2),
    .unload_pos1_p3 (unload_pos1_p3),
    .unload_data0   (unload_data0),
    .unload_data1   (unload_data1),
    .unload_rvalid  (unload_rvalid),
    .read_valid     (read_valid),
    .read_q         (read_q),
    .read_x         (read_x),
    .read_m         (read_m),
    .read_data      (read_data),
    .word_valid     (word_valid),
    .word_q         (word_q),
    .word_x         (word_x),
    .word_m         (word_m),
    .word_data      (word_data),
    .written        (written)
  );

  operand_file #(
    .LANES   (LANES),
    .ENTRIES (OPERAND_ENTRIES)
  ) operands (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .active      (active),
    .write_valid (operand_write),
    .write_unread (operand_unread),
    .write_row   (operand_row),
    .write_data  (read_data),
    .read_valid  (kernel_valid),
    .read_entry  (kernel_entry),
    .read_data   (operand_data)
  );

  lane_array #(
    .LANES      (LANES),
    .WORD_LANES (WORD_LANES)
  ) lanes (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .active       (active),
    .pass         (pass),
    .kernel_valid (kernel_valid),
    .kernel_slot  (kernel_slot),
    .kernel_last  (kernel_last),
    .kernel_tag   (kernel_tag),
    .operand_data (operand_data),
    .word_valid   (word_valid),
    .word_q       (word_q),
    .word_x       (word_x),
    .word_m       (word_m),
    .word_data    (word_data),
    .overflow     (lane_overflow)
  );

endmodule
