# worst setup path of each class at one corner in func, and the clock arrival of the port registers, of the
# through bus's input registers and of the SRAM pins with the SRAM inputs' hold slack; a placed or
# global-routed stage is timed on estimated wires, a routed one on its SPEF
foreach lib $::env(CLASS_PATHS_LIBS) { read_liberty $lib }
read_db $::env(CLASS_PATHS_DB)
if {$::env(CLASS_PATHS_SPEF) ne ""} {
  read_spef $::env(CLASS_PATHS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CLASS_PATHS_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CLASS_PATHS_CORNER)

proc worst {label from to} {
  set options {}
  if {$from ne ""} { lappend options -from $from }
  if {$to ne ""} { lappend options -to $to }
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
  if {![llength $paths]} { utl::error FLW 881 "no path for $label" }
  set path [lindex $paths 0]
  puts [format "setup %-30s %7.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# SRAM read from each macro, then the other classes
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
foreach inst $srams {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set box [$inst getBBox]
  worst [format "SRAM read %s (%.0f, %.0f)" [regsub {.*g_bank\\\[(\d+)\\\].*} [$inst getName] {\1}] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] [get_pins $name/rd_out*] ""
}
worst "operand-file read" [get_cells core.operands.*] [get_cells core.lanes.*]
worst "through bus, stage to stage" [get_cells thru.first_*] [get_cells thru.*]
worst "row engine" "" [get_cells core.lanes.g_row_engine*]
worst "column engine" "" [get_cells core.lanes.g_column_engine*]

# clock arrival, midway between early and late
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

proc mean_arrival {label pins} {
  set times {}
  foreach pin $pins {
    lassign [arrival $pin] clock time
    if {$clock eq "clk_core"} { lappend times $time }
  }
  if {![llength $times]} { utl::error FLW 882 "no clk_core register among the $label" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %-30s %4d registers, mean %6.1f, min %6.1f, max %6.1f" $label [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $mean
}

set inputs {}
set thru_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk_|rst_|scan_|test_mode)} $name]} continue
  lappend inputs $port
  if {[string match thru_in* $name]} { lappend thru_inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out} [get_full_name $port]]} { lappend outputs $port }
}
set port_mean [mean_arrival "port registers" [clock_pins [lsort -unique [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]]]]
set thru_mean [mean_arrival "through-bus input registers" \
  [clock_pins [get_fanout -from $thru_inputs -endpoints_only -only_cells]]]
puts [format "clock through-bus input registers %+.1f ps against the port registers' mean at %s" \
  [expr {$thru_mean - $port_mean}] $corner]

# each SRAM pin's lead over its bank registers, and its inputs' hold slack
foreach inst $srams {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  lassign [arrival [get_pins $name/clk]] clock pin_time
  set times {}
  foreach pin [clock_pins [get_fanin -to [get_pins $name/*_in*] -startpoints_only -only_cells]] {
    lassign [arrival $pin] clock time
    lappend times $time
  }
  set paths [find_timing_paths -path_delay min -to [get_pins $name/*_in*] -group_path_count 1]
  puts [format "sram %-40s lead %5.1f, input hold %6.1f" [$inst getName] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $pin_time}] [get_property [lindex $paths 0] slack]]
}
