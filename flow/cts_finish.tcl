# each SRAM clock pin gets a buffer of its own beside the pin, driven from the net of its register tree that
# brings its arrival nearest to the mean arrival at the tree's registers less a lead
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex [lmap scene [sta::scenes] { $scene name }] 0]

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# nets of the tree below a root, each with its driver, and the register clock pins at its leaves
proc tree_nets {net} {
  set nets [list $net]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set output [output_pin $inst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && $output ne "" && [$output getNet] ne "NULL"} {
      lassign [tree_nets [$output getNet]] below below_registers
      lappend nets {*}$below
      lappend registers {*}$below_registers
    } else {
      lappend registers $iterm
    }
  }
  return [list $nets $registers]
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set unit_delay $::env(SRAM_CLOCK_WIRE_PS_PER_UM2)
set ::sram_clock_buffers 0
foreach {name root} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [tree_nets [$block findNet $root]] nets registers

  # the mean over the first 200 registers of the tree stands for all of them
  set times {}
  foreach register [lrange $registers 0 199] {
    set time [clock_arrival [sta_pin $register] $slow]
    if {$time ne ""} { lappend times $time }
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $::env(SRAM_CLOCK_LEAD_PS)}]

  # the buffer stands between the pin and the channel's middle, one row below the pin
  set sign [expr {$pin_x > [[$inst getBBox] xCenter] ? 1 : -1}]
  set x [expr {$pin_x + $sign * round(1.0 * $dbu) - ($sign < 0 ? [$buffer_master getWidth] : 0)}]
  set y [expr {max($pin_y - round(0.27 * $dbu), [[$block getCoreArea] yMin])}]
  set buffer_name "sram_clock_buffer_[incr ::sram_clock_buffers]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "${buffer_name}_out"]
  $branch setSigType CLOCK
  [output_pin $buffer] connect $branch
  set input [$buffer findITerm A]

  # an SRAM with a clock gate of its own keeps it ahead of the buffer, beside it toward the channel
  set gated [expr {[$pin getNet] ne "NULL"}]
  if {$gated} {
    set gate [[driver_pin [$pin getNet]] getInst]
    set gate_net [$pin getNet]
    $pin disconnect
    $input connect $gate_net
    $gate setLocation [expr {$sign > 0 ? $x + [$buffer_master getWidth] : $x - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
    set input [$gate findITerm CLK]
  }
  $pin connect $branch

  # the delay from the tap to the pin, taken from a trial on the root, is the same for every candidate
  $input connect [$block findNet $root]
  estimate_parasitics -placement
  set through [expr {[clock_arrival [sta_pin $pin] $slow] - [clock_arrival [sta_pin $input] $slow]}]

  # the gate's own output is left out: its cell is too weak for another long wire
  set ranked {}
  foreach net $nets {
    set driver [driver_pin $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set length [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    set estimate [expr {[clock_arrival [sta_pin $driver] $slow] + $unit_delay * $length * $length + $through}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }

  # the three best estimates are tried
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    set net [lindex $entry 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [sta_pin $pin] $slow]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $arrival] }
  }
  lassign $best miss net arrival
  $input disconnect
  $input connect $net
  puts [format "clock tree: %s from %s, arrival %.1f against a target of %.1f" \
    $name [$net getName] $arrival $target]
}
estimate_parasitics -placement
global_connect

source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
protect_spare_flops 1

# port budgets follow the tree, so the constraints are read again before the repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_report.tcl

# hold waits for the global routes: padding placed against this stage's estimate of the leaf wires
# outlived them by up to 60 ps at FF
source $::env(PROJECT_DIR)/tools/repair_settings.tcl
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
