set stage $::env(FLOW_STAGE)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set check_name $::env(FLOW_CHECK_NAME)
set faults {}
set summary {}

foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a deliberate fault, for the check's own test
if {[info exists ::env(FLOW_MUTATION)] && $::env(FLOW_MUTATION) ne ""} { source $::env(FLOW_MUTATION) }

# the constraints again, with every query that finds nothing noted
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::check_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::check_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::check_$query $query
}
foreach query $::empty_queries { lappend faults "constraint matches nothing: $query" }

source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# every endpoint constrained, no clock missing
set setup_check [with_output_to_variable text { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }]
set setup_lines [lsearch -all -inline -not -exact [split $text "\n"] ""]
foreach line $setup_lines { lappend faults "check_setup: $line" }

# check_setup also lists an end that only an asynchronous input reaches, although the input's set_max_delay
# bounds it, so an end with a slack passes. The count line goes only when every end in its list passes.
set setup_check [with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }]
set end_lines [lsearch -all -inline -not -exact [split $text "\n"] ""]
set open_lines [lmap line $end_lines {
  if {![string match "Warning:*" $line]} {
    set end [get_pins -quiet [string trim $line]]
    if {![llength $end]} { set end [get_ports -quiet [string trim $line]] }
    if {[llength $end] && [get_property $end slack_max] < 1e20} continue
  }
  set line
}]
if {[llength $open_lines] == 1 && [llength $end_lines] > 1 && [string match "Warning:*" [lindex $open_lines 0]]} {
  set open_lines {}
}
foreach line $open_lines { lappend faults "check_setup: $line" }

# supplies; before legalization only the grid itself can be checked
set grid_options {}
if {$::env(FLOW_GRID) eq "floorplan"} { set grid_options -floorplanning }
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net {*}$grid_options -error_file $reports/${check_name}_$net.grid.rpt } message]} {
    lappend faults "supply $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { lappend faults "$unconnected supply pins unconnected" }

# macros inside the core, on the grid, apart and fixed
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  set grid [expr {round(0.001 * $dbu)}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# legal placement once the cells are legalized
if {$::env(FLOW_GRID) eq "placed"} {
  if {[catch { check_placement -verbose -report_file_name $reports/${check_name}_placement.rpt } message]} {
    lappend faults "check_placement: $message"
  }
}

# timing at the slow corner, as placed
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
lappend summary [format "setup worst slack %.1f ps, TNS %.1f ps (slow corner, placement parasitics)" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${check_name}_setup.rpt
report_tns > $reports/${check_name}_tns.rpt
report_wns >> $reports/${check_name}_tns.rpt
report_design_area > $reports/${check_name}_area.rpt

lappend summary "[llength $macros] macros, [llength [$block getInsts]] instances"
lappend summary "[llength $faults] faults"

if {$check_name eq $stage} {
  write_def $results/$stage.def
  write_verilog -remove_cells {TAPCELL*} $results/$stage.v
}

set out [open $reports/${check_name}_check.txt w]
foreach line [concat $summary $faults] { puts $out $line; puts $line }
close $out
if {[llength $faults]} {
  file rename -force $reports/${check_name}_check.txt $reports/${check_name}_check.failed.txt
  exit 1
}
