module body_demod (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         thru_in_valid,
  input  logic [287:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [287:0] thru_out_data,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [5:0]   smp_chan,
  input  logic [3:0]   smp_seq,
  input  logic [47:0]  smp_data,
  input  logic         chv_valid,
  output logic         chv_ready,
  input  logic         chv_first,
  input  logic [5:0]   chv_chan,
  input  logic [3:0]   chv_seq,
  input  logic [31:0]  chv_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         car_valid,
  input  logic         car_ready,
  output logic [5:0]   car_chan,
  output logic [11:0]  car_index,
  output logic [63:0]  car_data,
  output logic         si_valid,
  input  logic         si_ready,
  output logic [5:0]   si_chan,
  output logic [5:0]   si_word,
  output logic [15:0]  si_margin,
  output logic         si_overflow
);

  assign scan_out = '0;

  always_ff @(posedge clk_core) begin
    thru_out_valid <= thru_in_valid;
    thru_out_data <= thru_in_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      smp_ready <= 1'b0;
      chv_ready <= 1'b0;
      car_valid <= 1'b0;
      car_chan <= '0;
      car_index <= '0;
      si_valid <= 1'b0;
      si_chan <= '0;
      si_overflow <= 1'b0;
    end else begin
      smp_ready <= 1'b1;
      chv_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

endmodule
