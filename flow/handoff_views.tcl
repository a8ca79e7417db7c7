# timing view of the final layout at one corner, in a session of its own: with several corners loaded,
# every view would take the slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
set results $::env(FLOW_RESULTS)
set handoff $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $results/6_final.odb

# the constraints without set_driving_cell, which would count the board's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name body_demod_$corner $handoff/body_demod_$corner.lib

# the abstract and the resolved functional constraints, once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $handoff/body_demod.lef
}
if {$corner eq "SS"} {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc $handoff/body_demod.sdc
}
