module scan_stub (clk_core,
    clk_apb,
    rst_core_n,
    rst_apb_n,
    scan_en,
    test_mode,
    data_in,
    scan_in,
    scan_out);
 input clk_core;
 input clk_apb;
 input rst_core_n;
 input rst_apb_n;
 input scan_en;
 input test_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;
 wire link5;
 wire link6;
 wire link7;
 wire enable_bar;
 wire enable_true;
 wire macro_gated_clock;
 wire macro_clock;

 SDFHx1_ASAP7_75t_R first0 (.CLK(clk_core),
    .QN(link0),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_SL turn0 (.A(link0),
    .Y(link1));
 SDFHx1_ASAP7_75t_L middle0 (.CLK(clk_core),
    .QN(link2),
    .D(data_in),
    .SE(scan_en),
    .SI(link1));
 SDFHx1_ASAP7_75t_R last0 (.CLK(clk_core),
    .QN(link3),
    .D(data_in),
    .SE(scan_en),
    .SI(link2));
 BUFx2_ASAP7_75t_R output0 (.A(link3),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R first1 (.CLK(clk_apb),
    .QN(link4),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R enable_turn0 (.A(scan_en),
    .Y(enable_bar));
 INVx1_ASAP7_75t_R enable_turn1 (.A(enable_bar),
    .Y(enable_true));
 AND2x2_ASAP7_75t_R gate1 (.A(link4),
    .B(enable_true),
    .Y(link7));
 SDFHx1_ASAP7_75t_R last1 (.CLK(clk_apb),
    .QN(link5),
    .D(data_in),
    .SE(scan_en),
    .SI(link7));
 BUFx2_ASAP7_75t_R output1 (.A(link5),
    .Y(link6));
 BUFx2_ASAP7_75t_R output2 (.A(link6),
    .Y(scan_out[1]));
 ICGx1_ASAP7_75t_R macro_gate (.CLK(clk_core),
    .ENA(data_in),
    .SE(scan_en),
    .GCLK(macro_gated_clock));
 BUFx2_ASAP7_75t_R macro_clock_buffer (.A(macro_gated_clock),
    .Y(macro_clock));
 fakeram_256x64 \memory.g_bank[0].sram.macro  (.rd_out(),
    .addr_in(8'h00),
    .we_in(data_in),
    .wd_in(64'h0000000000000000),
    .clk(macro_clock),
    .ce_in(data_in));
endmodule
