`timescale 1ns/1ps

module engines_tb;

  import lane_pkg::*;

  localparam int IN_WIDTH = 16;
  localparam int FOUR_WIDTH = IN_WIDTH + DFT4_GROWTH;
  localparam int ROW_WIDTH = IN_WIDTH + DFT9_GROWTH;
  localparam int RESULT_WIDTH = 23;
  localparam int SLOTS = 9;
  localparam int COLUMN_ROWS = 6;
  localparam int DUE_SLOTS = 64;

  logic clk = 1'b0;

  always #1ns clk = ~clk;

  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic active = 1'b0;
  logic [1:0] pass = '0;
  logic pass_start = 1'b0;

  // row engine
  logic vector_valid = 1'b0;
  logic [31:0] vector [SLOTS];
  logic signed [FOUR_WIDTH-1:0] four_re [4];
  logic signed [FOUR_WIDTH-1:0] four_im [4];
  logic signed [ROW_WIDTH-1:0] row_re [SLOTS];
  logic signed [ROW_WIDTH-1:0] row_im [SLOTS];

  row_engine u_row (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .active       (active),
    .pass         (pass),
    .pass_start   (pass_start),
    .vector_valid (vector_valid),
    .vector       (vector),
    .four_re      (four_re),
    .four_im      (four_im),
    .row_re       (row_re),
    .row_im       (row_im)
  );

  // column engine
  logic column_valid = 1'b0;
  logic [3:0] column_index = '0;
  logic signed [ROW_WIDTH-1:0] column_re [COLUMN_ROWS];
  logic signed [ROW_WIDTH-1:0] column_im [COLUMN_ROWS];
  logic signed [RESULT_WIDTH-1:0] result_re [COLUMN_ROWS];
  logic signed [RESULT_WIDTH-1:0] result_im [COLUMN_ROWS];

  column_engine u_column (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .active       (active),
    .pass         (pass),
    .pass_start   (pass_start),
    .column_valid (column_valid),
    .column_index (column_index),
    .column_re    (column_re),
    .column_im    (column_im),
    .result_re    (result_re),
    .result_im    (result_im)
  );

  function automatic int row_latency(logic [1:0] which);
    case (which)
      2'd1: return ROW4_LATENCY;
      2'd2: return ROW9_LATENCY;
      default: return ROW7_LATENCY;
    endcase
  endfunction

  function automatic int column_latency(logic [1:0] which);
    return (which == 2'd2) ? COLUMN27_LATENCY : COLUMN5_LATENCY;
  endfunction

  // outstanding samples by due cycle
  int row_due_tag [DUE_SLOTS];
  logic [1:0] row_due_pass [DUE_SLOTS];
  int column_due_tag [DUE_SLOTS];
  logic [1:0] column_due_pass [DUE_SLOTS];

  string stimulus_name;
  string response_name;
  int stimulus_file;
  int response_file;
  int cycle;
  int value;
  int slot;
  int row_tag;
  int column_tag;
  int outstanding;
  int vector_re [SLOTS];
  int vector_im [SLOTS];

  function automatic int next_value();
    int number;
    if ($fscanf(stimulus_file, "%d", number) != 1) $fatal(1, "short stimulus line at cycle %0d", cycle);
    return number;
  endfunction

  task automatic write_row(int tag, logic [1:0] which);
    int points;
    $fwrite(response_file, "row %0d %0d", tag, cycle);
    if (which == 2'd1) begin
      for (int k = 0; k < 4; k++) $fwrite(response_file, " %0d", four_re[k]);
      for (int k = 0; k < 4; k++) $fwrite(response_file, " %0d", four_im[k]);
    end else begin
      points = (which == 2'd2) ? 9 : 7;
      for (int k = 0; k < points; k++) $fwrite(response_file, " %0d", row_re[k]);
      for (int k = 0; k < points; k++) $fwrite(response_file, " %0d", row_im[k]);
    end
    $fwrite(response_file, "\n");
  endtask

  task automatic write_column(int tag, logic [1:0] which);
    int points;
    points = (which == 2'd2) ? 6 : 5;
    $fwrite(response_file, "column %0d %0d", tag, cycle);
    for (int k = 0; k < points; k++) $fwrite(response_file, " %0d", result_re[k]);
    for (int k = 0; k < points; k++) $fwrite(response_file, " %0d", result_im[k]);
    $fwrite(response_file, "\n");
  endtask

  // one stimulus line a cycle, applied at the falling edge; outputs are read late in the cycle
  initial begin
    foreach (vector[s]) vector[s] = '0;
    foreach (column_re[r]) begin
      column_re[r] = '0;
      column_im[r] = '0;
    end
    foreach (row_due_tag[i]) begin
      row_due_tag[i] = -1;
      column_due_tag[i] = -1;
    end

    if (ROW4_LATENCY < 1 || ROW9_LATENCY >= DUE_SLOTS || ROW7_LATENCY >= DUE_SLOTS ||
        COLUMN27_LATENCY >= DUE_SLOTS || COLUMN5_LATENCY >= DUE_SLOTS) $fatal(1, "latencies beyond the due slots");
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("responses=%s", response_name)) $fatal(1, "no +responses");
    stimulus_file = $fopen(stimulus_name, "r");
    response_file = $fopen(response_name, "w");
    if (stimulus_file == 0 || response_file == 0) $fatal(1, "cannot open %s or %s", stimulus_name, response_name);

    cycle = 0;
    while ($fscanf(stimulus_file, "%d", value) == 1) begin
      @(negedge clk);

      // controls
      rst = value[0];
      active = next_value();
      pass = next_value();
      pass_start = next_value();

      // row vector
      vector_valid = next_value();
      row_tag = next_value();
      for (int s = 0; s < SLOTS; s++) vector_re[s] = next_value();
      for (int s = 0; s < SLOTS; s++) vector_im[s] = next_value();
      for (int s = 0; s < SLOTS; s++) vector[s] = {16'(vector_im[s]), 16'(vector_re[s])};

      // column
      column_valid = next_value();
      column_tag = next_value();
      column_index = 4'(next_value());
      for (int r = 0; r < COLUMN_ROWS; r++) column_re[r] = ROW_WIDTH'(next_value());
      for (int r = 0; r < COLUMN_ROWS; r++) column_im[r] = ROW_WIDTH'(next_value());

      if (vector_valid && row_tag >= 0) begin
        slot = (cycle + row_latency(pass)) % DUE_SLOTS;
        if (row_due_tag[slot] >= 0) $fatal(1, "two rows due in one cycle at cycle %0d", cycle);
        row_due_tag[slot] = row_tag;
        row_due_pass[slot] = pass;
      end
      if (column_valid && column_tag >= 0) begin
        slot = (cycle + column_latency(pass)) % DUE_SLOTS;
        if (column_due_tag[slot] >= 0) $fatal(1, "two columns due in one cycle at cycle %0d", cycle);
        column_due_tag[slot] = column_tag;
        column_due_pass[slot] = pass;
      end

      #0.5ns;
      slot = cycle % DUE_SLOTS;
      if (row_due_tag[slot] >= 0) begin
        write_row(row_due_tag[slot], row_due_pass[slot]);
        row_due_tag[slot] = -1;
      end
      if (column_due_tag[slot] >= 0) begin
        write_column(column_due_tag[slot], column_due_pass[slot]);
        column_due_tag[slot] = -1;
      end
      cycle++;
    end

    outstanding = 0;
    foreach (row_due_tag[i]) begin
      if (row_due_tag[i] >= 0) outstanding++;
      if (column_due_tag[i] >= 0) outstanding++;
    end
    if (outstanding != 0) $error("%0d samples still due when the stimulus ended", outstanding);
    $fclose(stimulus_file);
    $fclose(response_file);
    $display("engines_tb: %0d cycles", cycle);
    $finish;
  end

endmodule
