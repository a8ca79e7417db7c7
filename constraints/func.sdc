# 1,088.64 MHz, or the faster grade's 1,209.6 MHz where CLK_CORE_PERIOD_PS gives 826.72
set core_period [expr {[info exists ::env(CLK_CORE_PERIOD_PS)] ? $::env(CLK_CORE_PERIOD_PS) : 918.58}]
set apb_period 10000.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# clk_apb
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 300.0 [get_clocks clk_apb]
set_clock_uncertainty -hold 300.0 [get_clocks clk_apb]

# functional mode holds the scan enable and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the raw reset pins, which only the tester uses
set_case_analysis 0 [get_ports test_mode]

# board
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

# through bus
set thru_in [get_ports {thru_in_valid thru_in_data[*]}]
set_input_delay {*}$core_outside -max 460.0 $thru_in
set_input_delay {*}$core_outside -min 0.0 $thru_in
set thru_out [get_ports {thru_out_valid thru_out_data[*]}]
set_output_delay {*}$core_outside -max 460.0 $thru_out
set_output_delay {*}$core_outside -min 0.0 $thru_out

# samples
set smp_in [get_ports {smp_valid smp_first smp_chan[*] smp_seq[*] smp_data[*]}]
set_input_delay {*}$core_outside -max 370.0 $smp_in
set_input_delay {*}$core_outside -min 0.0 $smp_in
set_output_delay {*}$core_outside -max 370.0 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# channel values
set chv_in [get_ports {chv_valid chv_first chv_chan[*] chv_seq[*] chv_data[*]}]
set_input_delay {*}$core_outside -max 370.0 $chv_in
set_input_delay {*}$core_outside -min 0.0 $chv_in
set_output_delay {*}$core_outside -max 370.0 [get_ports chv_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports chv_ready]

# carriers
set car_out [get_ports {car_valid car_chan[*] car_index[*] car_data[*]}]
set_output_delay {*}$core_outside -max 370.0 $car_out
set_output_delay {*}$core_outside -min 0.0 $car_out
set_input_delay {*}$core_outside -max 370.0 [get_ports car_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports car_ready]

# system information
set si_out [get_ports {si_valid si_chan[*] si_word[*] si_margin[*] si_overflow}]
set_output_delay {*}$core_outside -max 370.0 $si_out
set_output_delay {*}$core_outside -min 0.0 $si_out
set_input_delay {*}$core_outside -max 370.0 [get_ports si_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports si_ready]

# core reset, test controls and core scan chains, at 40% of the period
set core_share [expr {ceil(0.40 * $core_period * 10.0) / 10.0}]
set core_test_in [get_ports {rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max $core_share $core_test_in
set_input_delay {*}$core_outside -min 0.0 $core_test_in
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max $core_share $core_test_out
set_output_delay {*}$core_outside -min 0.0 $core_test_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 4000.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4000.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# APB scan chain, at 40% of the period
set apb_share [expr {ceil(0.40 * $apb_period * 10.0) / 10.0}]
set apb_test_in [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -max $apb_share $apb_test_in
set_input_delay {*}$apb_outside -min 0.0 $apb_test_in
set_output_delay {*}$apb_outside -max $apb_share [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]

# APB reset pin
# crossings and asynchronous inputs, below one clk_core period of either grade
set crossing_bound 800.0

# The pin is sampled by two synchronizers, apb_reset in clk_apb and the APB-to-core handshake in clk_core, so
# it is an asynchronous input with no input delay and the crossings' bound, counted from the pin to the first
# stage's data pin without the capture clock's arrival. With test_mode at 0 the reset bypass cells block every
# other path from it. The bound names the two first stages because synthesis does not carry the case analysis
# through cells: bounded from the pin alone, the bypass paths made synthesis miss its estimate by 138 ps and
# build the clk_core logic about 130 ps slower. The names are given as the flat netlist has them and as synthesis,
# which keeps the hierarchy, has them.
set reset_first_stages [get_cells -quiet {apb_reset.released_first* control_crossing.source_reset_sync.meta*
  apb_reset/released_first* control_crossing/source_reset_sync/meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_apb_n] -to $reset_first_stages

# clock crossings
# the APB-to-core handshake holds its data until the synchronized request arrives, so only the bus skew needs a bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# hold between asynchronous clocks has no meaning on the handshake paths
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# the core-to-APB handshake holds its data until the synchronized request arrives, so only the bus skew needs a bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# hold between asynchronous clocks has no meaning on the handshake paths
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
