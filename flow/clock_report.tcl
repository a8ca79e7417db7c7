# clock arrival at the port registers and at the SRAM clock pins, at each corner, in the session's
# time unit; written to REPORTS_DIR/clock_STAGE.txt
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "cts"}]
set scenes [lmap scene [sta::scenes] { $scene name }]

# functional ports only: the test pins and resets reach every register while scan_en and test_mode are free
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp {^(clk_|rst_|scan_|test_mode)} $name]} continue
  lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
  if {[regexp {^scan_out} [get_full_name $port]]} continue
  lappend outputs $port
}
set port_registers {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { lappend port_registers $cell }
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { lappend port_registers $cell }

# clock pin arrival as "clock early late" at one scene, midway taken later
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

set clock_pins {}
foreach cell [lsort -unique $port_registers] {
  if {[get_full_name $cell] eq ""} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { lappend clock_pins $pin }
  }
}
# each SRAM clock pin with the clock pins of the registers that drive its inputs, its bank registers
set sram_pins {}
set bank_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set name [string map {[ \[ ] \]} [$inst getName]]
  set pin [get_pins $name/clk]
  lappend sram_pins $pin
  set inputs [get_pins $name/*_in*]
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    foreach register_pin [get_pins -of_objects $cell] {
      if {[get_property $register_pin is_register_clock]} { lappend registers $register_pin }
    }
  }
  dict set bank_pins [get_full_name $pin] $registers
}

# the pin's driver and its clock gate, with the gate's setup and hold slack on its enable
proc worst_slack {pin side scene} {
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1]
  if {![llength $paths]} { return "none" }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc sram_pin_driver {pin scene} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} { return ", no driver" }
  set buffer [get_cells -of_objects $driver]
  set text [format ", driven by %s (%s)" [get_full_name $buffer] [get_property $buffer ref_name]]
  set gate_output [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/A]] \
    -filter "direction == output"]
  if {[llength $gate_output] && [string match ICG* [get_property [get_cells -of_objects $gate_output] ref_name]]} {
    set enable [get_pins [get_full_name [get_cells -of_objects $gate_output]]/ENA]
    append text [format ", gate enable setup %s hold %s" [worst_slack $enable max $scene] [worst_slack $enable min $scene]]
  }
  return $text
}

set report [open $::env(REPORTS_DIR)/clock_$stage.txt w]
foreach scene $scenes {
  set arrivals {}
  foreach pin $clock_pins {
    set found [clock_arrival $pin $scene]
    if {$found eq ""} continue
    lassign $found clock early late
    dict lappend arrivals $clock [expr {($early + $late) / 2.0}]
  }
  dict for {clock times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%s %s port registers %d: insertion mean %.1f, min %.1f, max %.1f, skew %.1f, farthest from mean %.1f" \
      $scene $clock [llength $times] $mean $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
    puts $report $line
    puts $line
  }
  foreach pin $sram_pins {
    set found [clock_arrival $pin $scene]
    if {$found eq ""} {
      set line "$scene SRAM [get_full_name $pin]: no clock arrival"
    } else {
      lassign $found clock early late
      set insertion [expr {($early + $late) / 2.0}]
      set times {}
      foreach register [dict get $bank_pins [get_full_name $pin]] {
        set register_found [clock_arrival $register $scene]
        if {$register_found ne ""} { lappend times [expr {([lindex $register_found 1] + [lindex $register_found 2]) / 2.0}] }
      }
      set line [format "%s SRAM %s: insertion %.1f (%s)" $scene [get_full_name $pin] $insertion $clock]
      if {[llength $times]} {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        append line [format ", bank registers %d at %.1f, lead %.1f" [llength $times] $mean [expr {$mean - $insertion}]]
      }
      # the largest over the session's corners, so the path report's sessions give each corner's own
      append line [format ", transition %.1f" [get_property $pin slew_max]]
      append line [sram_pin_driver $pin $scene]
    }
    puts $report $line
    puts $line
  }
}
with_output_to_variable skew { report_clock_skew -digits 1 }
puts $report $skew
close $report
