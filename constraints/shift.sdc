set tester_period 5000.0

# clk_core
create_clock -name clk_core -period $tester_period [get_ports clk_core]
set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# clk_apb
create_clock -name clk_apb -period $tester_period [get_ports clk_apb]
set_clock_uncertainty -setup 30.0 [get_clocks clk_apb]
set_clock_uncertainty -hold 8.0 [get_clocks clk_apb]

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so the tester drives the resets directly
set_case_analysis 1 [get_ports test_mode]

# tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

# core ports
set core_in [get_ports {rst_core_n scan_en test_mode thru_in_valid thru_in_data[*] smp_valid smp_first smp_chan[*] smp_seq[*] smp_data[*] chv_valid chv_first chv_chan[*] chv_seq[*] chv_data[*] car_ready si_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max 2000.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set core_out [get_ports {thru_out_valid thru_out_data[*] smp_ready chv_ready car_valid car_chan[*] car_index[*] car_data[*] si_valid si_chan[*] si_word[*] si_margin[*] si_overflow scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 2000.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out

# APB ports and the APB scan chain
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set_input_delay {*}$apb_outside -max 2000.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_output_delay {*}$apb_outside -max 2000.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# APB reset pin
# The pin is an asynchronous input here as in the functional mode. test_mode at 1 opens the reset bypass
# cells, so the same bound also covers its paths into every APB flop and clock gate that takes the reset.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports rst_apb_n]

# clock crossings
# no chain crosses a clock domain, and the functional handshakes keep the same bound as in the functional mode
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# hold between the two tester clocks is not checked on the handshake paths, which carry no shift data
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# no chain crosses a clock domain, and the functional handshakes keep the same bound as in the functional mode
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# hold between the two tester clocks is not checked on the handshake paths, which carry no shift data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
