# the flow's synthesis, with fixed borders around the modules in SYNTH_UNIT_MODULES so that their cells can
# be counted by instance; the flow's own run lets logic move over every border and then groups the cells
if {[string trim $env(SYNTH_UNIT_MODULES)] ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_UNIT_MODULES)
}

source [file join [file dirname [file normalize [info script]]] synth.tcl]
