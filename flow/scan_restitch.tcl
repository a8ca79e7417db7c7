# the core chains stitched again once the tree stands: each chain runs through the flops of one clock leaf
# before it moves on to the next, so that a chain step crosses between leaves, and meets their skew, only at
# the leaf's edge
source $::env(FLOW_SCRIPTS)/scan_common.tcl
set block [ord::get_db_block]
set core_chains [expr {$::env(SCAN_CHAINS) - $::env(SCAN_APB_CHAINS)}]

# the net that feeds a chain's first scan input, and the pin or port that takes its last flop's output
proc chain_ends {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { set next "" ; break }
      set cell [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} { set next [[$cell findITerm Y] getNet] }
    }
    if {$next eq ""} break
    set net $next
  }
  set head $net

  # back from the port through buffers that feed nothing else; a repair buffer that also drives the last
  # flop's functional loads stays on that flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  set net [$port getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$net getITermCount] + [$net getBTermCount] != 2} break
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
    set tail [$cell findITerm A]
    set net [$tail getNet]
  }
  return [list $head $tail]
}

# buffers left driving nothing once their scan input has gone
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0 || [$net getSigType] eq "CLOCK"} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# core flops by clock leaf, with the leaf's mean location
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[clock_root $inst] ne "clk_core"} continue
  lassign [$inst getLocation] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend leaves $leaf [list $x $y $inst [first_stage $inst clk_core $::env(SCAN_ASYNC_INPUTS)]]
}
# each leaf's clock arrival at the slow corner, on the first flop; the chains' end flops are port registers
# in functional mode, since scan_in and scan_out have port budgets, so they come from leaves near the mean
set weighted 0.0
set counted 0
dict for {leaf members} $leaves {
  set time [clock_arrival [sta_pin [[lindex $members 0 2] findITerm CLK]] $slow]
  if {$time eq ""} { utl::error FLW 841 "no clock arrival at [[lindex $members 0 2] getName]" }
  dict set leaves $leaf [lmap member $members { linsert $member end $time }]
  set weighted [expr {$weighted + $time * [llength $members]}]
  incr counted [llength $members]
}
set mean_arrival [expr {$weighted / $counted}]

# the westmost flop within 10 ps of the mean arrival, else the one nearest the mean
proc end_flop {ordered mean_arrival skip} {
  set best ""
  set fallback ""
  for {set index 0} {$index < [llength $ordered]} {incr index} {
    if {$index in $skip} continue
    lassign [lindex $ordered $index] x y inst first_stage arrival
    if {$first_stage} continue
    set miss [expr {abs($arrival - $mean_arrival)}]
    if {$miss <= 10.0 && ($best eq "" || $x < [lindex $ordered $best 0])} { set best $index }
    if {$fallback eq "" || $miss < [expr {abs([lindex $ordered $fallback 4] - $mean_arrival)}]} { set fallback $index }
  }
  return [expr {$best ne "" ? $best : $fallback}]
}

set total 0
set centres {}
dict for {leaf members} $leaves {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set count [llength $members]
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  incr total $count
}

# leaves in horizontal bands, east along the lower half of each band and back west along the upper half,
# as the first stitching runs, so that both ends of a chain stay near the west edge's scan ports
set by_y [lsort -integer -index 1 $centres]
set band_count 0
set band_leaves {}
set bands {}
foreach centre $by_y {
  lappend band_leaves $centre
  incr band_count [llength [dict get $leaves [lindex $centre 2]]]
  if {$band_count >= $total * ([llength $bands] + 1) / $core_chains} {
    lappend bands $band_leaves
    set band_leaves {}
  }
}
if {[llength $band_leaves]} { lappend bands $band_leaves }
set flops {}
foreach band $bands {
  set half [expr {[llength $band] / 2}]
  foreach centre [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]] {
    lappend flops {*}[lsort -integer -index 0 [dict get $leaves [lindex $centre 2]]]
  }
  foreach centre [lsort -integer -decreasing -index 0 [lrange $band $half end]] {
    lappend flops {*}[lsort -integer -decreasing -index 0 [dict get $leaves [lindex $centre 2]]]
  }
}

# every chain's ends before the scan inputs are cut
set ends {}
for {set chain 0} {$chain < $core_chains} {incr chain} { lappend ends [chain_ends $chain] }
foreach entry $flops {
  set pin [[lindex $entry 2] findITerm SI]
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
}

set report_lines {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set ordered [lrange $flops $first $last]

  # both ends from a leaf near the mean arrival, and never a synchronizer's first stage at the end
  set first [end_flop $ordered $mean_arrival {}]
  set ordered [linsert [lreplace $ordered $first $first] 0 [lindex $ordered $first]]
  set last [end_flop $ordered $mean_arrival {0}]
  set ordered [linsert [lreplace $ordered $last $last] end [lindex $ordered $last]]

  lassign [lindex $ends $chain] net tail
  set position 0
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_leaf_${chain}_$position"]
      $output connect $net
    }
    incr position
  }
  $tail disconnect
  $tail connect $net
  lappend report_lines [format "%d\tclk_core\t%d\t%s\t%s" $chain [llength $ordered] \
    [[lindex $ordered 0 2] getName] [[lindex $ordered end 2] getName]]
}
puts "scan: [remove_idle_buffers] buffers that fed only scan inputs removed"

# the report keeps the apb chain's line from the first stitching
set file [open $::env(REPORTS_DIR)/scan_chains.txt]
set old_lines [split [string trim [read $file]] "\n"]
close $file
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [lindex $old_lines 0]
foreach line $report_lines { puts $file $line }
foreach line [lrange $old_lines [expr {$core_chains + 1}] end] { puts $file $line }
close $file
puts [format "scan: %d core flops stitched again through %d clock leaves, mean arrival %.1f" \
  [llength $flops] [dict size $leaves] $mean_arrival]
