# the fixed constraints against the built tree, as the base read them after its clock tree
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
read_sdc $::env(RESULTS_DIR)/6_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  utl::error FLW 903 "[$inst getName] drives no net"
}

# the handshake's core side: the synchronized request and the acknowledge, both held as QN
set request [one_inst {^control_crossing\.request_sync\.q(\$\S*)?$}]
set acknowledge [one_inst {^control_crossing\.acknowledge(\$\S*)?$}]
set request_n [output_net $request]
set acknowledge_n [output_net $acknowledge]

# synthesis folds the core reset into the logic; the synchronized request's next state is NOR(meta QN, reset),
# so the reset is the NOR's other input
proc driving_cell {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set request_gate [driving_cell [[$request findITerm D] getNet]]
if {$request_gate eq "" || ![string match NOR2* [[$request_gate getMaster] getName]]} {
  utl::error FLW 902 "the synchronized request is not loaded through a NOR2"
}
set meta [one_inst {^control_crossing\.request_sync\.meta(\$\S*)?$}]
set reset_core ""
foreach pin {A B} {
  set net [[$request_gate findITerm $pin] getNet]
  if {[driving_cell $net] ne $meta} { set reset_core $net }
}
if {$reset_core eq ""} { utl::error FLW 902 "no core reset beside the request synchronizer" }
puts "eco: core reset taken from [$reset_core getName]"
set pin_net [[$block findBTerm rst_apb_n] getNet]

# the clock port above a leaf net of the tree
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the nearest core-clocked cluster whose cells are all still tied off
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
lassign [$request getLocation] request_x request_y
set best ""
dict for {cluster members} $clusters {
  set free 1
  foreach inst $members {
    if {[[$inst getMaster] isSequential]} {
      if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk_core"} { set free 0 }
      set driver [[$inst findITerm D] getNet]
      if {![string match *_tie*_low [$driver getName]]} { set free 0 }
    }
  }
  if {!$free} continue
  lassign [[$block findInst ${cluster}_flop0] getLocation] x y
  set distance [expr {abs($x - $request_x) + abs($y - $request_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cluster] }
}
if {$best eq ""} { utl::error FLW 904 "no free spare cluster on clk_core" }
set cluster [lindex $best 1]
puts [format "eco: cluster %s, %.1f um from the synchronized request" $cluster \
  [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}]]

proc spare {name} {
  global cluster
  set inst [[ord::get_db_block] findInst ${cluster}_$name]
  if {$inst eq "NULL"} { utl::error FLW 905 "cluster $cluster has no $name" }
  return $inst
}

# the first stage must not end a scan chain, where its output reaches a scan port directly or through the
# port's buffer
proc ends_chain {flop} {
  set net [output_net $flop]
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [llength [[output_net $inst] getBTerms]]} { return 1 }
  }
  return 0
}
if {[ends_chain [spare flop0]]} {
  lassign [list [spare flop1] [spare flop0]] first second
} else {
  lassign [list [spare flop0] [spare flop1]] first second
}

# every cell that takes part is untied and protected again once it is wired
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}
set used [list $first $second [spare inv0] [spare nor] [spare aoi] [spare inv1] [spare mux]]
set tie_nets {}
foreach inst [dict get $clusters $cluster] {
  if {[string match TIE* [[$inst getMaster] getName]]} { lappend tie_nets [output_net $inst] }
}
foreach inst $used { $inst setDoNotTouch 0 }
foreach net $tie_nets { $net setDoNotTouch 0 }

# The pin had a synchronous budget in the base, so its input buffer sits behind a chain of hold padding. The
# fixed constraints drop its hold check, and the chain alone would use up the 900 ps bound, so the loads at
# the chain's end move to the pin's own net. The chain then drives nothing and stays as spare buffers.
set chain_end $pin_net
for {set depth 0} {$depth < 64} {incr depth} {
  set next ""
  foreach iterm [$chain_end getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^hold\d+$} [$inst getName]]} { set next [output_net $inst] }
  }
  if {$next eq ""} break
  set chain_end $next
}
if {$chain_end eq $pin_net} { utl::error FLW 907 "rst_apb_n has no hold padding to bypass" }
set bypassed 0
foreach iterm [$chain_end getITerms] {
  if {[$iterm isInputSignal]} {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $pin_net
    incr bypassed
  }
}
puts "eco: $bypassed loads of the padded [$chain_end getName] moved to rst_apb_n, $depth hold cells left idle"

# synchronizer: first = pin and not reset, second = first and not reset; the AOI21 takes the first stage's QN on
# both of its AND inputs
set pin_low [new_net eco_reset_order_pin_low]
wire [spare inv0] A $pin_net
wire [spare inv0] Y $pin_low
set first_next [new_net eco_reset_order_first_next]
wire [spare nor] A $reset_core
wire [spare nor] B $pin_low
wire [spare nor] Y $first_next
wire $first D $first_next
set first_n [output_net $first]
set second_next [new_net eco_reset_order_second_next]
wire [spare aoi] A1 $first_n
wire [spare aoi] A2 $first_n
wire [spare aoi] B $reset_core
wire [spare aoi] Y $second_next
wire $second D $second_next
set released_n [output_net $second]
set released [new_net eco_reset_order_released]
wire [spare inv1] A $released_n
wire [spare inv1] Y $released

# Until the pin is seen released the core side reads its own acknowledge as the request: it then loads
# nothing and keeps the acknowledge. The AO22 works as a 2-to-1 mux on the inverted signals.
set request_held_n [new_net eco_reset_order_request_n]
wire [spare mux] A1 $released
wire [spare mux] A2 $request_n
wire [spare mux] B1 $released_n
wire [spare mux] B2 $acknowledge_n
wire [spare mux] Y $request_held_n
set moved 0
foreach iterm [$request_n getITerms] {
  if {[$iterm isOutputSignal]} continue
  set load [$iterm getInst]
  if {$load eq [spare mux]} continue
  if {[string match SDF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} continue
  wire $load [[$iterm getMTerm] getName] $request_held_n
  incr moved
}
if {!$moved} { utl::error FLW 906 "the synchronized request drives no logic" }
puts "eco: $moved loads of [$request_n getName] now read the held request"

foreach inst $used { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# the touched nets lose their wires and are routed again; every other wire, the cells and the fill stay
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
puts "eco: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
