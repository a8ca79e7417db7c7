set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner first for the units
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# registers pair by name with the RTL, as the sign-off structure check reads them
set_register_policy keep
set_keep_registers

# the operand file and the transpose buffer are register arrays by design, above the default bound
set_memory_limit 32768

# units stay apart in the cell names, so cells can be counted by unit
set_keep_hierarchy -all -across

set parameters {}
foreach setting $env(SYNTH_PARAMETERS) { lappend parameters -parameter $setting }
read_rtl -top $env(SYNTH_TOP) -unit_per_file {*}$parameters {*}$env(SYNTH_FILES)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Register enables become clock gates where four bits or more share one. Their test pins are tied low here
# and taken onto scan_en by the flow's scan swap. The SRAMs' write data registers keep the body store's
# gate, so that they sit on the store's own tree, whose gate and upper levels the SRAM clock branch skips
# for its lead.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -except {core/memory/bank_data*}

# The layout derates cell and wire delays by 5% for on-chip variation, which the estimate leaves out by
# default, and its clock tree, wires and setup repair took about another 4% of the period at 826.72 ps: with
# neither figure the engines' kernels came out of synthesis as ripple adders 57 ps short after the tree.
set_layout_estimate -figures {derate 0.05 aim 0.96}

# the highest effort meets the period by the layout estimate, where the default misses it by 110 ps
synthesize -effort max -stages $env(SYNTH_STAGES)

set reports $env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells_by_unit.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_self_check > $reports/synth_self_check.txt

write_netlist -flat -paths $env(SYNTH_NETLIST)
write_register_record -flat $reports/synth_registers.tsv
