# the SRAM clock branch: a root buffer beside the body store's clock gate takes the gate's input clock to a
# buffer in each corner's channel, which drives the clock gates of the corner's macros, each gate beside its
# macro's clock pin behind a pin buffer. The store gate and the first level of the store's tree, which the
# bank registers' clocks pass through and the SRAMs' do not, let the pins lead their bank registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene_names [lmap scene [sta::scenes] { $scene name }]
set slow [lindex $scene_names 0]
set lead $::env(SRAM_CLOCK_LEAD_PS)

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

proc sta_pin {iterm} {
  get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc new_clock_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [output_pin $inst] connect $net
  return $inst
}

set store_gate [$block findInst $::sram_store_gate]
set store_input [[$store_gate findITerm CLK] getNet]

# The store's registers may be clocked up to release 1.4's 19 ps after the port registers at SS. Where the
# tree clocks them earlier than the setting, a buffer after the store's clock gate makes up the difference,
# since every picosecond there is lead that the SRAM pins keep at FF, where their hold binds.
proc mean_arrival {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_|test_mode)} [get_full_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out} [get_full_name $port]]} { lappend outputs $port }
}
set port_pins [register_clock_pins [lsort -unique [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]]]
set store_pins {}
foreach {name gate_name} $::sram_clock_gates {
  lappend store_pins {*}[register_clock_pins [get_fanin -to [get_pins [string map {[ \[ ] \]} $name]/*_in*] \
    -startpoints_only -only_cells]]
}
set port_mean [mean_arrival $port_pins $slow]
set store_offset [expr {[mean_arrival $store_pins $slow] - $port_mean}]
puts [format "clock tree: bank registers %.1f after the port registers at SS, %d and %d pins" $store_offset \
  [llength $store_pins] [llength $port_pins]]
if {$store_offset < $::env(SRAM_STORE_CLOCK_OFFSET_PS)} {
  set delay [new_clock_cell $block [lindex $::env(SRAM_STORE_CLOCK_DELAY_CHOICES) 0] sram_store_clock_delay \
    [[$store_gate getBBox] xMin] [[$store_gate getBBox] yMax]]
  set gated [[$store_gate findITerm GCLK] getNet]
  set delayed [[output_pin $delay] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $gated
  set offsets {}
  foreach master $::env(SRAM_STORE_CLOCK_DELAY_CHOICES) {
    $delay swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $store_pins $slow] - $port_mean}]
    puts [format "clock tree: store clock delay %s would clock the bank registers %.1f after the port registers" \
      $master $offset]
    lappend offsets [list $offset $master]
  }
  set best {}
  foreach choice [lsort -real -index 0 $offsets] {
    if {[lindex $choice 0] <= $::env(SRAM_STORE_CLOCK_OFFSET_PS)} { set best $choice }
  }
  # where every buffer overshoots the setting, the least overshoot is taken up to release 1.4's 19 ps
  if {$best eq "" && [lindex [lsort -real -index 0 $offsets] 0 0] <= 19.0} {
    set best [lindex [lsort -real -index 0 $offsets] 0]
  }
  if {$best eq ""} {
    utl::error FLW 835 "no store clock delay keeps the bank registers within 19 ps"
  }
  $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  puts [format "clock tree: store clock delay %s, bank registers %.1f after the port registers at SS" \
    [lindex $best 1] [lindex $best 0]]
}

# bank registers: the register clock pins behind each SRAM's inputs, and their mean arrival at SS less the
# lead is the pin's target
set sram_targets [dict create]
foreach {name gate_name} $::sram_clock_gates {
  set sta_name [string map {[ \[ ] \]} $name]
  set times {}
  foreach cell [get_fanin -to [get_pins $sta_name/*_in*] -startpoints_only -only_cells] {
    foreach register_pin [get_pins -of_objects $cell] {
      if {![get_property $register_pin is_register_clock]} continue
      set time [clock_arrival $register_pin $slow]
      if {$time ne ""} { lappend times $time }
    }
  }
  if {![llength $times]} {
    utl::error FLW 834 "$name: no clocked bank register"
  }
  dict set sram_targets $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $lead}]
}

# root buffer, in the store gate's row
set root [new_clock_cell $block $::env(SRAM_CLOCK_ROOT_BUFFER) sram_clock_root \
  [[$store_gate getBBox] xMax] [[$store_gate getBBox] yMin]]
[$root findITerm A] connect $store_input
set branch [[output_pin $root] getNet]

# corners by the macros' place against the core's middle
set core [$block getCoreArea]
set corners [dict create]
foreach {name gate_name} $::sram_clock_gates {
  set box [[$block findInst $name] getBBox]
  set key [expr {[$box xCenter] < [$core xCenter] ? "west" : "east"}]_[expr {[$box yCenter] < [$core yCenter] ? "south" : "north"}]
  dict lappend corners $key $name $gate_name
}

set ::sram_clock_buffers 0
set corner_buffers {}
set pin_buffers {}
dict for {key members} $corners {
  # The corner buffer splits the way from the root to the middle of the corner's clock pins. A wire's delay
  # grows with the square of its length and hardly changes with the corner, so one unbroken wire from the root
  # took about 33 ps at SS and at FF alike, and cost the pins most of their lead at FF.
  set xs {}
  set ys {}
  foreach {name gate_name} $members {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set split $::env(SRAM_CLOCK_CORNER_SPLIT)
  set root_box [$root getBBox]
  set x [expr {round([$root_box xCenter] + $split * ([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$root_box xCenter]))}]
  set y [expr {round([$root_box yCenter] + $split * ([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$root_box yCenter]))}]
  set master $::env(SRAM_CLOCK_CORNER_BUFFER)
  set x [expr {$x - [[[ord::get_db] findMaster $master] getWidth] / 2}]
  set corner [new_clock_cell $block $master sram_clock_corner_$key $x $y]
  [$corner findITerm A] connect $branch
  set corner_net [[output_pin $corner] getNet]
  lappend corner_buffers $corner $members

  foreach {name gate_name} $members {
    set inst [$block findInst $name]
    set gate [$block findInst $gate_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    # the pin buffer stands between the pin and the channel's middle, one row below the pin, and the gate
    # beside it toward the channel
    set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set sign [expr {$pin_x > [[$inst getBBox] xCenter] ? 1 : -1}]
    set x [expr {$pin_x + $sign * round(1.0 * $dbu) - ($sign < 0 ? [$buffer_master getWidth] : 0)}]
    set y [expr {max($pin_y - round(0.27 * $dbu), [$core yMin])}]
    set buffer [new_clock_cell $block $::env(SRAM_CLOCK_BUFFER) "sram_clock_buffer_[incr ::sram_clock_buffers]" $x $y]
    set gate_net [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $gate_net
    $pin connect [[output_pin $buffer] getNet]
    $gate setLocation [expr {$sign > 0 ? $x + [$buffer_master getWidth] : $x - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $corner_net
    lappend pin_buffers $buffer $name
  }
}

# The branch's cells are sized where legalization leaves them, each pin buffer beside its gate. The bank's
# input inverters crowd the rows beside some pins, and a gate pushed away from its buffer puts a long wire
# on the gate's weak output, which the extracted layout timed about 12 ps later than this stage's estimate.
proc join_gates_and_buffers {block pin_buffers} {
  detailed_placement
  foreach {buffer name} $pin_buffers {
    set gate [$block findInst [dict get $::sram_clock_gates $name]]
    set gate_box [$gate getBBox]
    set buffer_box [$buffer getBBox]
    set distance [expr {abs([$gate_box xCenter] - [$buffer_box xCenter]) + abs([$gate_box yCenter] - [$buffer_box yCenter])}]
    if {$distance > 2 * [$block getDbUnitsPerMicron]} {
      $buffer setLocation [$gate_box xMax] [$gate_box yMin]
      puts "clock tree: [$buffer getName] moved beside its gate [$gate getName]"
    }
  }
  detailed_placement
}

join_gates_and_buffers $block $pin_buffers
estimate_parasitics -placement

# the arrival of one pin against its target at SS, later positive
proc pin_miss {block name} {
  upvar 1 sram_targets targets slow slow
  set arrival [clock_arrival [sta_pin [[$block findInst $name] findITerm clk]] $slow]
  return [expr {$arrival - [dict get $targets $name]}]
}

# each corner buffer is sized for the mean of its pins, then each pin's gate and buffer together for the pin
proc best_master {inst choices measure} {
  set best {}
  foreach master $choices {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set miss [uplevel 1 $measure]
    if {$best eq "" || abs($miss) < abs([lindex $best 0])} { set best [list $miss $master] }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  return $best
}

foreach {corner members} $corner_buffers {
  lassign [best_master $corner $::env(SRAM_CLOCK_CORNER_CHOICES) {
    set misses [lmap {name gate_name} $members { pin_miss $block $name }]
    expr {[tcl::mathop::+ {*}$misses] / [llength $misses]}
  }] miss master
  puts [format "clock tree: %s is %s, mean arrival %+.1f against the targets" [$corner getName] $master $miss]
}
foreach {buffer name} $pin_buffers {
  set gate [$block findInst [dict get $::sram_clock_gates $name]]
  set best {}
  foreach gate_master $::env(SRAM_CLOCK_GATE_CHOICES) {
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    lassign [best_master $buffer $::env(SRAM_CLOCK_BUFFER_CHOICES) { pin_miss $block $name }] miss buffer_master
    if {$best eq "" || abs($miss) < abs([lindex $best 0])} { set best [list $miss $gate_master $buffer_master] }
  }
  lassign $best miss gate_master buffer_master
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  $buffer swapMaster [[ord::get_db] findMaster $buffer_master]
  puts [format "clock tree: %s through %s and %s, %s, arrival %+.1f against its target" $name $gate_master \
    [$buffer getName] $buffer_master $miss]
}

# the sized cells are legalized once more and then held, so that the repair's legalization below moves its
# own cells around them
join_gates_and_buffers $block $pin_buffers
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]] || [string match sram_store_clock_* [$inst getName]]
      || [lsearch -exact [dict values $::sram_clock_gates] [$inst getName]] >= 0} {
    $inst setPlacementStatus FIRM
  }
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
