# timing view of the final layout at one corner, in a session of its own: with several corners loaded,
# every view would take the slow corner's clock-to-output; with HANDOFF_MODE set, the resolved constraints of
# that mode instead
set corner $::env(HANDOFF_CORNER)
set results $::env(FLOW_RESULTS)
set handoff $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $results/6_final.odb
set ::clock_tree_built 1

if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_sdc $::env(FLOW_CONSTRAINTS)/$mode.sdc
  write_sdc $handoff/body_demod_$::env(HANDOFF_NAME).sdc
} else {
  # the constraints without set_driving_cell, which would count the board's driver into every arc
  read_sdc $::env(HANDOFF_VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name body_demod_$corner $handoff/body_demod_$corner.lib

  # the abstract, once
  if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $handoff/body_demod.lef
  }
}
