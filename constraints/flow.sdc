# the layout's repairs read the functional constraints with scan_en and test_mode left free, so that they
# also close hold on the shift paths and timing on the reset bypass; sign-off holds both pins in each mode
source [file join $::env(FLOW_CONSTRAINTS) func.sdc]
unset_case_analysis [get_ports {scan_en test_mode}]

# both pins are constant in each mode, so only the paths through the cells that they select are timed
set_false_path -from [get_ports {scan_en test_mode}]
