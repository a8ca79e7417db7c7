module column_engine
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,
  input  logic [1:0]  pass,
  input  logic        pass_start,

  input  logic        column_valid,
  input  logic [3:0]  column_index,
  input  logic signed [19:0] column_re [6],
  input  logic signed [19:0] column_im [6],

  output logic signed [22:0] result_re [6],
  output logic signed [22:0] result_im [6]
);

  localparam int ROW_WIDTH = 20;
  localparam int THREE_WIDTH = ROW_WIDTH + DFT3_GROWTH;
  localparam int FIVE_WIDTH = ROW_WIDTH + DFT5_GROWTH;
  localparam int PAIR_WIDTH = ROW_WIDTH + 1;
  localparam int SUM_WIDTH = ROW_WIDTH + 2;
  localparam int TERM_WIDTH = SUM_WIDTH;
  localparam int PRODUCTS = 8;
  localparam int THREE_STAGES = COLUMN27_LATENCY - 1;
  localparam int FIVE_STAGES = 3;

  logic three_clk;
  logic five_clk;
  logic product_clk;

  logic three_stage [1:THREE_STAGES];
  logic five_stage [1:FIVE_STAGES];

  always_ff @(posedge three_clk) begin
    if (rst || pass_start) begin
      for (int k = 1; k <= THREE_STAGES; k++) begin
        three_stage[k] <= 1'b0;
      end
    end else begin
      three_stage[1] <= column_valid;
      for (int k = 2; k <= THREE_STAGES; k++) begin
        three_stage[k] <= three_stage[k-1];
      end
    end
  end

  always_ff @(posedge five_clk) begin
    if (rst || pass_start) begin
      for (int k = 1; k <= FIVE_STAGES; k++) begin
        five_stage[k] <= 1'b0;
      end
    end else begin
      five_stage[1] <= column_valid;
      for (int k = 2; k <= FIVE_STAGES; k++) begin
        five_stage[k] <= five_stage[k-1];
      end
    end
  end

  // pass 2: the column index, kept for the second row's twiddle
  logic [3:0] index_held;

  always_ff @(posedge three_clk) begin
    if (column_valid) begin
      index_held <= column_index;
    end
  end

  // pass 3: 5-point operands
  logic signed [PAIR_WIDTH-1:0] pair_sum_re [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_sum_im [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_diff_re [1:2];
  logic signed [PAIR_WIDTH-1:0] pair_diff_im [1:2];
  logic signed [SUM_WIDTH-1:0] total_re;
  logic signed [SUM_WIDTH-1:0] total_im;
  logic signed [SUM_WIDTH-1:0] five_operand_re [5];
  logic signed [SUM_WIDTH-1:0] five_operand_im [5];
  logic signed [FIVE_WIDTH-1:0] dc_next_re;
  logic signed [FIVE_WIDTH-1:0] dc_next_im;

  always_comb begin
    for (int n = 1; n <= 2; n++) begin
      pair_sum_re[n] = PAIR_WIDTH'(column_re[n]) + PAIR_WIDTH'(column_re[5-n]);
      pair_sum_im[n] = PAIR_WIDTH'(column_im[n]) + PAIR_WIDTH'(column_im[5-n]);
      pair_diff_re[n] = PAIR_WIDTH'(column_re[n]) - PAIR_WIDTH'(column_re[5-n]);
      pair_diff_im[n] = PAIR_WIDTH'(column_im[n]) - PAIR_WIDTH'(column_im[5-n]);
    end
    total_re = SUM_WIDTH'(pair_sum_re[1]) + SUM_WIDTH'(pair_sum_re[2]);
    total_im = SUM_WIDTH'(pair_sum_im[1]) + SUM_WIDTH'(pair_sum_im[2]);
    dc_next_re = FIVE_WIDTH'(column_re[0]) + FIVE_WIDTH'(total_re);
    dc_next_im = FIVE_WIDTH'(column_im[0]) + FIVE_WIDTH'(total_im);
    five_operand_re[0] = total_re;
    five_operand_im[0] = total_im;
    five_operand_re[1] = SUM_WIDTH'(pair_sum_re[1]) - SUM_WIDTH'(pair_sum_re[2]);
    five_operand_im[1] = SUM_WIDTH'(pair_sum_im[1]) - SUM_WIDTH'(pair_sum_im[2]);
    five_operand_re[2] = SUM_WIDTH'(pair_diff_re[1]) - SUM_WIDTH'(pair_diff_re[2]);
    five_operand_im[2] = SUM_WIDTH'(pair_diff_im[1]) - SUM_WIDTH'(pair_diff_im[2]);
    five_operand_re[3] = SUM_WIDTH'(pair_diff_re[2]);
    five_operand_im[3] = SUM_WIDTH'(pair_diff_im[2]);
    five_operand_re[4] = SUM_WIDTH'(pair_diff_re[1]);
    five_operand_im[4] = SUM_WIDTH'(pair_diff_im[1]);
  end

  // shared products: pass 2 turns rows b = 1 (first cycle) and b = 2 (second cycle) of both
  // transforms, four real products each; pass 3 takes 5-point operands 0 to 3, then 4
  logic [4:0] exponent;
  logic signed [SUM_WIDTH-1:0] operand_next [PRODUCTS];
  coef_t coef_next [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] operand [PRODUCTS];
  coef_t coef [PRODUCTS];
  logic signed [SUM_WIDTH:0] product [PRODUCTS];

  assign exponent = three_stage[1] ? {index_held, 1'b0} : {1'b0, column_index};

  always_comb begin
    if (pass == 2'd3) begin
      for (int k = 0; k < 4; k++) begin
        if (five_stage[1]) begin
          operand_next[2 * k] = five_operand_re[4];
          operand_next[2 * k + 1] = five_operand_im[4];
          coef_next[2 * k] = DFT5_WINOGRAD[4];
          coef_next[2 * k + 1] = DFT5_WINOGRAD[4];
        end else begin
          operand_next[2 * k] = five_operand_re[k];
          operand_next[2 * k + 1] = five_operand_im[k];
          coef_next[2 * k] = DFT5_WINOGRAD[k];
          coef_next[2 * k + 1] = DFT5_WINOGRAD[k];
        end
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        int row;
        row = three_stage[1] ? 3 * d + 2 : 3 * d + 1;
        operand_next[4 * d] = SUM_WIDTH'(column_re[row]);
        operand_next[4 * d + 1] = SUM_WIDTH'(column_im[row]);
        operand_next[4 * d + 2] = SUM_WIDTH'(column_im[row]);
        operand_next[4 * d + 3] = SUM_WIDTH'(column_re[row]);
        coef_next[4 * d] = W27_COS[exponent];
        coef_next[4 * d + 1] = W27_SIN[exponent];
        coef_next[4 * d + 2] = W27_COS[exponent];
        coef_next[4 * d + 3] = W27_SIN[exponent];
      end
    end
  end

  always_ff @(posedge product_clk) begin
    for (int j = 0; j < PRODUCTS; j++) begin
      operand[j] <= operand_next[j];
      coef[j] <= coef_next[j];
    end
  end

  for (genvar j = 0; j < PRODUCTS; j++) begin : g_product
    rounded_product #(.WIDTH(SUM_WIDTH)) multiply (
      .clk     (product_clk),
      .operand (operand[j]),
      .coef    (coef[j]),
      .product (product[j])
    );
  end

  // pass 2: a twiddled row keeps the width of the 9-point output
  logic signed [ROW_WIDTH-1:0] turned_re [2];
  logic signed [ROW_WIDTH-1:0] turned_im [2];

  for (genvar d = 0; d < 2; d++) begin : g_turned
    assign turned_re[d] = ROW_WIDTH'(product[4 * d] + product[4 * d + 1]);
    assign turned_im[d] = ROW_WIDTH'(product[4 * d + 2] - product[4 * d + 3]);
  end

  // row 0 is not turned, it waits for rows 1 and 2
  logic signed [ROW_WIDTH-1:0] straight_first_re [2];
  logic signed [ROW_WIDTH-1:0] straight_first_im [2];
  logic signed [ROW_WIDTH-1:0] straight_re [2];
  logic signed [ROW_WIDTH-1:0] straight_im [2];
  logic signed [ROW_WIDTH-1:0] first_turned_re [2];
  logic signed [ROW_WIDTH-1:0] first_turned_im [2];
  logic signed [ROW_WIDTH-1:0] last_turned_re;
  logic signed [ROW_WIDTH-1:0] last_turned_im;

  always_ff @(posedge three_clk) begin
    for (int d = 0; d < 2; d++) begin
      if (three_stage[1]) begin
        straight_first_re[d] <= column_re[3 * d];
        straight_first_im[d] <= column_im[3 * d];
      end
      if (three_stage[3]) begin
        straight_re[d] <= straight_first_re[d];
        straight_im[d] <= straight_first_im[d];
        first_turned_re[d] <= turned_re[d];
        first_turned_im[d] <= turned_im[d];
      end
    end
    if (three_stage[4]) begin
      last_turned_re <= turned_re[1];
      last_turned_im <= turned_im[1];
    end
  end

  // one 3-point kernel, transform 0 then transform 1
  logic signed [ROW_WIDTH-1:0] three_in_re [3];
  logic signed [ROW_WIDTH-1:0] three_in_im [3];
  logic signed [THREE_WIDTH-1:0] three_re [3];
  logic signed [THREE_WIDTH-1:0] three_im [3];
  logic signed [THREE_WIDTH-1:0] three_held_re [3];
  logic signed [THREE_WIDTH-1:0] three_held_im [3];

  always_ff @(posedge three_clk) begin
    if (three_stage[4]) begin
      three_in_re[0] <= straight_re[0];
      three_in_im[0] <= straight_im[0];
      three_in_re[1] <= first_turned_re[0];
      three_in_im[1] <= first_turned_im[0];
      three_in_re[2] <= turned_re[0];
      three_in_im[2] <= turned_im[0];
    end else begin
      three_in_re[0] <= straight_re[1];
      three_in_im[0] <= straight_im[1];
      three_in_re[1] <= first_turned_re[1];
      three_in_im[1] <= first_turned_im[1];
      three_in_re[2] <= last_turned_re;
      three_in_im[2] <= last_turned_im;
    end
  end

  dft3_kernel #(.IN_WIDTH(ROW_WIDTH)) three (
    .clk  (three_clk),
    .x_re (three_in_re),
    .x_im (three_in_im),
    .X_re (three_re),
    .X_im (three_im)
  );

  always_ff @(posedge three_clk) begin
    if (three_stage[7]) begin
      for (int d = 0; d < 3; d++) begin
        three_held_re[d] <= three_re[d];
        three_held_im[d] <= three_im[d];
      end
    end
  end

  // pass 3: terms of operands 0 to 3 wait a cycle for the product of operand 4, and the dc sum joins
  // the first one exactly, because it is a whole multiple of the rounding step
  logic signed [FIVE_WIDTH-1:0] dc_first_re;
  logic signed [FIVE_WIDTH-1:0] dc_first_im;
  logic signed [FIVE_WIDTH-1:0] dc_re;
  logic signed [FIVE_WIDTH-1:0] dc_im;
  logic signed [TERM_WIDTH-1:0] first_re [4];
  logic signed [TERM_WIDTH-1:0] first_im [4];

  always_ff @(posedge five_clk) begin
    if (five_stage[1]) begin
      dc_first_re <= dc_next_re;
      dc_first_im <= dc_next_im;
    end
    if (five_stage[3]) begin
      dc_re <= dc_first_re;
      dc_im <= dc_first_im;
      first_re[0] <= TERM_WIDTH'(dc_first_re + FIVE_WIDTH'(product[0]));
      first_im[0] <= TERM_WIDTH'(dc_first_im + FIVE_WIDTH'(product[1]));
      for (int p = 1; p < 4; p++) begin
        first_re[p] <= TERM_WIDTH'(product[2 * p]);
        first_im[p] <= TERM_WIDTH'(product[2 * p + 1]);
      end
    end
  end

  logic signed [TERM_WIDTH-1:0] term_re [5];
  logic signed [TERM_WIDTH-1:0] term_im [5];
  logic signed [FIVE_WIDTH-1:0] cos_re [1:2];
  logic signed [FIVE_WIDTH-1:0] cos_im [1:2];
  logic signed [FIVE_WIDTH-1:0] sin_re [1:2];
  logic signed [FIVE_WIDTH-1:0] sin_im [1:2];
  logic signed [FIVE_WIDTH-1:0] five_re [5];
  logic signed [FIVE_WIDTH-1:0] five_im [5];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      term_re[p] = first_re[p];
      term_im[p] = first_im[p];
    end
    term_re[4] = TERM_WIDTH'(product[0]);
    term_im[4] = TERM_WIDTH'(product[1]);
    cos_re[1] = FIVE_WIDTH'(term_re[0]) + FIVE_WIDTH'(term_re[1]);
    cos_im[1] = FIVE_WIDTH'(term_im[0]) + FIVE_WIDTH'(term_im[1]);
    cos_re[2] = FIVE_WIDTH'(term_re[0]) - FIVE_WIDTH'(term_re[1]);
    cos_im[2] = FIVE_WIDTH'(term_im[0]) - FIVE_WIDTH'(term_im[1]);
    sin_re[1] = FIVE_WIDTH'(term_re[2]) + FIVE_WIDTH'(term_re[3]);
    sin_im[1] = FIVE_WIDTH'(term_im[2]) + FIVE_WIDTH'(term_im[3]);
    sin_re[2] = FIVE_WIDTH'(term_re[2]) - FIVE_WIDTH'(term_re[4]);
    sin_im[2] = FIVE_WIDTH'(term_im[2]) - FIVE_WIDTH'(term_im[4]);
  end

  always_ff @(posedge five_clk) begin
    five_re[0] <= dc_re;
    five_im[0] <= dc_im;
    for (int k = 1; k <= 2; k++) begin
      five_re[k] <= cos_re[k] + sin_im[k];
      five_im[k] <= cos_im[k] - sin_re[k];
      five_re[5-k] <= cos_re[k] - sin_im[k];
      five_im[5-k] <= cos_im[k] + sin_re[k];
    end
  end

  // whole columns: transform 0 then transform 1 in pass 2, the 5-point outputs in pass 3
  for (genvar j = 0; j < 3; j++) begin : g_result
    if (j < 2) begin : g_five_shared
      assign result_re[j] = (pass == 2'd3) ? five_re[j] : FIVE_WIDTH'(three_held_re[j]);
      assign result_im[j] = (pass == 2'd3) ? five_im[j] : FIVE_WIDTH'(three_held_im[j]);
      assign result_re[j + 3] = (pass == 2'd3) ? five_re[j + 3] : FIVE_WIDTH'(three_re[j]);
      assign result_im[j + 3] = (pass == 2'd3) ? five_im[j + 3] : FIVE_WIDTH'(three_im[j]);
    end else begin : g_five_last
      assign result_re[j] = (pass == 2'd3) ? five_re[j] : FIVE_WIDTH'(three_held_re[j]);
      assign result_im[j] = (pass == 2'd3) ? five_im[j] : FIVE_WIDTH'(three_held_im[j]);
      assign result_re[j + 3] = FIVE_WIDTH'(three_re[j]);
      assign result_im[j + 3] = FIVE_WIDTH'(three_im[j]);
    end
  end

  // a gate for each part, clocked in reset, at every pass start and in its own passes
  clock_gate three_gate (
    .clk       (clk),
    .enable    (rst | pass_start | (active & pass == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (three_clk)
  );

  clock_gate five_gate (
    .clk       (clk),
    .enable    (rst | pass_start | (active & pass == 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (five_clk)
  );

  clock_gate product_gate (
    .clk       (clk),
    .enable    (rst | pass_start | (active & pass[1])),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // checks
  always_ff @(posedge clk) begin
    if (!rst && active && column_valid) begin
      if (pass == 2'd2) begin
        assert (!three_stage[1])
          else $error("column engine: columns one cycle apart");
      end
      if (pass == 2'd3) begin
        assert (!five_stage[1])
          else $error("column engine: columns one cycle apart");
      end
    end
  end

endmodule
