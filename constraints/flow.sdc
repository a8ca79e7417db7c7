# the layout's repairs read the functional constraints with scan_en and test_mode left free, so that they
# also close hold on the shift paths and timing on the reset bypass; sign-off holds both pins in each mode
source [file join $::env(FLOW_CONSTRAINTS) func.sdc]
unset_case_analysis [get_ports {scan_en test_mode}]

# both pins are constant in each mode, so only the paths through the cells that they select are timed
set_false_path -from [get_ports {scan_en test_mode}]

# With test_mode free the APB reset pin also reaches the APB flops through the reset bypass cells, as it does
# in shift mode, so the layout holds those paths to the same bound as the two first stages.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_apb_n]

# the apb chain's scan data passes gates on scan_en, so its paths carry data only in shift mode, where the
# apb clock has 8 ps of uncertainty; the functional 300 ps must not pad them between flops, while the path
# from the scan input port keeps its check, which shift mode needs
set scan_gates [get_pins -quiet scan_gate_*/A]
if {[llength $scan_gates]} {
  set_false_path -hold -from [all_registers] -through $scan_gates
}
