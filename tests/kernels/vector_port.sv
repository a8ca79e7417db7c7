module vector_port #(
  parameter string NAME = "",
  parameter int IN_COUNT = 1,
  parameter int IN_WIDTH = 16,
  parameter int OUT_COUNT = 1,
  parameter int OUT_WIDTH = 16,
  parameter int LATENCY = 1
) (
  input  logic                        clk,
  output logic signed [IN_WIDTH-1:0]  stimulus [IN_COUNT],
  input  logic signed [OUT_WIDTH-1:0] response [OUT_COUNT],
  output logic                        done
);

  string folder;
  int in_file;
  int out_file;
  int count;
  int value;
  int items;

  // one vector a cycle on the falling edge, each response taken LATENCY cycles later
  initial begin
    done = 1'b0;
    foreach (stimulus[i]) stimulus[i] = '0;
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    in_file = $fopen({folder, "/", NAME, ".in"}, "r");
    out_file = $fopen({folder, "/", NAME, ".out"}, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open the vector files of %s", NAME);
    items = $fscanf(in_file, "%d", count);
    if (items != 1) $fatal(1, "no vector count in %s.in", NAME);
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        for (int i = 0; i < OUT_COUNT; i++) $fwrite(out_file, "%0d ", response[i]);
        $fwrite(out_file, "\n");
      end
      if (cycle < count) begin
        for (int i = 0; i < IN_COUNT; i++) begin
          items = $fscanf(in_file, "%d", value);
          if (items != 1) $fatal(1, "short vector %0d in %s.in", cycle, NAME);
          stimulus[i] = IN_WIDTH'(value);
        end
      end
    end
    $fclose(in_file);
    $fclose(out_file);
    done = 1'b1;
  end

endmodule
