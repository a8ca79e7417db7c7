# spare cells for metal-only changes, one cluster at each point of a regular grid over the core
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set reach [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { utl::error FLW 871 "no cell $name in the libraries" }
  return $found
}

# contents of a cluster; the library has no 2-to-1 mux, so an AO22 with one of the inverters serves as one
set flop_master [master SDFHx1_ASAP7_75t_R]
set ::spare_tie_master [master TIELOx1_ASAP7_75t_R]
set delay_master [master HB4xp67_ASAP7_75t_R]
set gates {nand NAND2x1 nor NOR2x1 and AND2x2 inv0 INVx1 inv1 INVx1 buf BUFx2 aoi AOI21x1 oai OAI21x1 mux AO22x1}
set flops_per_cluster 2
set delays_per_flop $::env(SPARE_APB_DELAY_CELLS)
# one tie cell for at most this many inputs, to keep the tie nets short and lightly loaded
set ::spare_inputs_per_tie 8

# row segments and what already stands in them (taps and end caps)
set ::spare_segments [dict create]
set ::spare_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrigin]]
  dict set ::spare_orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $::spare_segments]]
set site [[lindex [$block getRows] 0] getSite]
set ::spare_site_width [$site getWidth]
set row_height [$site getHeight]
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
  }
}

# the first free place at or right of x in row y, within the cluster's reach; empty if none
proc free_place {y x width limit} {
  if {![dict exists $::spare_segments $y]} { return "" }
  foreach segment [dict get $::spare_segments $y] {
    lassign $segment low high origin
    set origin_x [lindex $origin 0]
    set left [expr {max($x, $low)}]
    set left [expr {$origin_x + int(ceil(double($left - $origin_x) / $::spare_site_width)) * $::spare_site_width}]
    while {$left + $width <= min($high, $limit)} {
      set clash ""
      if {[dict exists $::spare_taken $y]} {
        foreach span [dict get $::spare_taken $y] {
          lassign $span a b
          if {$left < $b && $a < $left + $width} { set clash $b; break }
        }
      }
      if {$clash eq ""} { return $left }
      set left [expr {$origin_x + int(ceil(double($clash - $origin_x) / $::spare_site_width)) * $::spare_site_width}]
    }
  }
  return ""
}

# a cell in the first of the cluster's rows with room for it
proc place_spare {inst rows x limit} {
  set width [[$inst getMaster] getWidth]
  foreach y $rows {
    set left [free_place $y $x $width $limit]
    if {$left eq ""} continue
    $inst setOrient [dict get $::spare_orients $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    dict lappend ::spare_taken $y [list $left [expr {$left + $width}]]
    return 1
  }
  return 0
}

# the APB arm: grid points whose pitch overlaps the west region beside the APB ports
set apb_ys {}
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend apb_ys [$box yMin] [$box yMax]
}
set ::spare_west [$block findRegion west]
if {$::spare_west eq "NULL" || ![llength $apb_ys]} { utl::error FLW 872 "no west region or no APB ports" }
set ::spare_apb_low [expr {[tcl::mathfunc::min {*}$apb_ys] - $pitch_y / 2}]
set ::spare_apb_high [expr {[tcl::mathfunc::max {*}$apb_ys] + $pitch_y / 2}]
proc in_apb_arm {x y half_x half_y} {
  if {$y < $::spare_apb_low || $y > $::spare_apb_high} { return 0 }
  foreach box [$::spare_west getBoundaries] {
    if {$x - $half_x < [$box xMax] && [$box xMin] < $x + $half_x
        && $y - $half_y < [$box yMax] && [$box yMin] < $y + $half_y} { return 1 }
  }
  return 0
}

set clock_nets [dict create]
foreach clock {clk_core clk_apb} {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} { utl::error FLW 873 "clock port $clock has no net" }
  dict set clock_nets $clock $net
}
set scan_enable [[$block findBTerm scan_en] getNet]

# inputs of a cluster onto its tie cells, a new tie cell every few inputs
proc tie_input {iterm prefix x rows limit} {
  if {[dict get $::spare_ties count] % $::spare_inputs_per_tie == 0} {
    set index [expr {[dict get $::spare_ties count] / $::spare_inputs_per_tie}]
    set tie [odb::dbInst_create [ord::get_db_block] $::spare_tie_master "${prefix}_tie$index"]
    if {![place_spare $tie $rows $x $limit]} { utl::error FLW 874 "no room for [$tie getName]" }
    set net [odb::dbNet_create [ord::get_db_block] "${prefix}_tie${index}_low"]
    [$tie findITerm L] connect $net
    dict set ::spare_ties net $net
    dict lappend ::spare_ties cells $tie
  }
  $iterm connect [dict get $::spare_ties net]
  dict incr ::spare_ties count
}

set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "cluster\tx_um\ty_um\tclock\tcells"
set clusters 0
set cells 0
set skipped 0
set columns [expr {([$core xMax] - [$core xMin]) / $pitch_x}]
set lines [expr {([$core yMax] - [$core yMin]) / $pitch_y}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $pitch_x / 2 + $column * $pitch_x}]
    set y [expr {[$core yMin] + $pitch_y / 2 + $line * $pitch_y}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]

    # three rows from the grid point up; a point over an SRAM or its halo has no rows and no cluster
    set rows {}
    foreach row_y $row_ys {
      if {$row_y >= $y && [llength $rows] < 3} { lappend rows $row_y }
    }
    set limit [expr {$x + $reach}]
    if {[llength $rows] < 3 || [free_place [lindex $rows 0] $x [$flop_master getWidth] $limit] eq ""} {
      incr skipped
      continue
    }

    set prefix [format "spare_%02d_%02d" $column $line]
    set clock [expr {[in_apb_arm $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]] ? "clk_apb" : "clk_core"}]
    set ::spare_ties [dict create count 0 net NULL cells {}]
    set made {}
    for {set index 0} {$index < $flops_per_cluster} {incr index} {
      set flop [odb::dbInst_create $block $flop_master "${prefix}_flop$index"]
      if {![place_spare $flop $rows $x $limit]} { utl::error FLW 875 "no room for [$flop getName]" }
      [$flop findITerm CLK] connect [dict get $clock_nets $clock]
      [$flop findITerm SE] connect $scan_enable
      tie_input [$flop findITerm D] $prefix $x $rows $limit
      lappend made $flop
    }
    set kinds $gates
    if {$clock eq "clk_apb"} {
      for {set index 0} {$index < $flops_per_cluster * $delays_per_flop} {incr index} {
        lappend kinds delay$index HB4xp67
      }
    }
    foreach {kind name} $kinds {
      set cell [odb::dbInst_create $block [master ${name}_ASAP7_75t_R] "${prefix}_$kind"]
      if {![place_spare $cell $rows $x $limit]} { utl::error FLW 876 "no room for [$cell getName]" }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { tie_input $iterm $prefix $x $rows $limit }
      }
      lappend made $cell
    }

    # repair and removal steps leave every spare alone; the chain stitching and the tree builder lift this
    # from the flops for their own step
    foreach tie [dict get $::spare_ties cells] {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
      }
      $tie setDoNotTouch 1
    }
    foreach inst $made { $inst setDoNotTouch 1 }
    incr clusters
    set count [expr {[llength $made] + [llength [dict get $::spare_ties cells]]}]
    incr cells $count
    puts $report [format "%s\t%.3f\t%.3f\t%s\t%d" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      $clock $count]
  }
}
close $report
if {!$clusters} { utl::error FLW 877 "no spare cluster found room" }
puts "spare cells: $cells in $clusters clusters, $skipped grid points over SRAMs left out"
