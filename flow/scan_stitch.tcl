# scan chains stitched by location, each chain within one clock domain
set block [ord::get_db_block]

# the flow leaves out its first global placement where the pins are placed already, so it runs here
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { incr placed }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

source $::env(FLOW_SCRIPTS)/scan_common.tcl
protect_spare_flops 0

set core_clock clk_core
set apb_clock clk_apb
set asynchronous $::env(SCAN_ASYNC_INPUTS)
set flops [dict create $core_clock {} $apb_clock {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  if {![dict exists $flops $root]} {
    utl::error FLW 831 "scan flop [$inst getName] is clocked by '$root', not by a clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst [first_stage $inst $root $asynchronous]]
}

set chains $::env(SCAN_CHAINS)
set apb_chains $::env(SCAN_APB_CHAINS)
set plan [list $core_clock 0 [expr {$chains - $apb_chains}] $apb_clock [expr {$chains - $apb_chains}] $apb_chains]

# each chain takes a horizontal band of its domain's flops, east along the lower half and back west along the upper
proc order_chains {members count} {
  set by_y [lsort -integer -index 1 $members]
  set total [llength $by_y]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $by_y $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set ordered [concat $outward $back]

    # never end on a synchronizer's first stage
    set end [expr {[llength $ordered] - 1}]
    while {$end > 0 && [lindex $ordered $end 3]} { incr end -1 }
    if {$end < [llength $ordered] - 1} {
      set keeper [lindex $ordered $end]
      set ordered [lreplace $ordered $end $end]
      lappend ordered $keeper
    }
    lappend result $ordered
  }
  return $result
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# the apb chain's scan data passes an AND with scan_en, so that its scan inputs are constant in functional
# mode and need no hold padding against the apb clock's 300 ps of uncertainty
set ::scan_enable [[$block findBTerm scan_en] getNet]
set ::gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
proc scan_gate {net inst name} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block $::gate_master $name]
  lassign [$inst getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_enable
  set output [odb::dbNet_create $block "${name}_out"]
  [$gate findITerm Y] connect $output
  return $output
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
foreach {clock first_chain count} $plan {
  set members [dict get $flops $clock]
  if {[llength $members] < $count} {
    utl::error FLW 832 "$clock has [llength $members] scan flops for $count chains"
  }
  set chain $first_chain
  foreach ordered [order_chains $members $count] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set position 0
    foreach entry $ordered {
      set inst [lindex $entry 2]
      if {$clock eq $apb_clock} { set net [scan_gate $net $inst "scan_gate_${chain}_$position"] }
      [$inst findITerm SI] connect $net
      set net [net_of [$inst findITerm QN] "scan_chain_${chain}_$position"]
      incr position
    }

    if {$clock eq $apb_clock} { set net [scan_gate $net [lindex $ordered end 2] "scan_gate_${chain}_$position"] }

    # the port's tie-off buffer now repeats the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [driver_of [$scan_out getNet]] kind driver
    if {$kind eq "pin" && [$driver getInst] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
    } else {
      set old [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $net
      if {$kind eq "pin"} { set tie_net $old } else { set tie_net "NULL" }
    }

    # a tie cell that drives nothing more goes
    if {$tie_net ne "NULL" && [$tie_net getITermCount] + [$tie_net getBTermCount] <= 1} {
      foreach iterm [$tie_net getITerms] {
        set cell [$iterm getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
      }
      if {[$tie_net getITermCount] + [$tie_net getBTermCount] == 0} { odb::dbNet_destroy $tie_net }
    }

    puts $report [format "%d\t%s\t%d\t%s\t%s" $chain $clock [llength $ordered] \
      [[lindex $ordered 0 2] getName] [[lindex $ordered end 2] getName]]
    incr chain
  }
}
close $report
puts "scan: [expr {[llength [dict get $flops $core_clock]] + [llength [dict get $flops $apb_clock]]}] flops on $chains chains"

protect_spare_flops 1

# the scan gates are new cells, so they join the supply nets here
global_connect
