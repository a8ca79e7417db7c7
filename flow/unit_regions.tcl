# units of the plan in regions for global placement; the lanes, the crossbar's lane side and the top level's
# own cells stay free, because a region keeps every other cell out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set utilization $::env(UNIT_REGION_UTILIZATION)
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# a coordinate on a grid of rows or sites, rounded up or down
proc snap {value step origin direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {$origin + int($steps) * $step}]
}

# SRAM pairs by corner
set pairs [dict create]
set bank_pair [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  if {![regexp {g_bank\[(\d+)\]} [plain_name $inst] -> bank]} {
    utl::error FLW 831 "SRAM [plain_name $inst] has no bank index"
  }
  set box [$inst getBBox]
  set side [expr {[$box yCenter] > [$core yCenter] ? "north" : "south"}]
  append side [expr {[$box xCenter] < [$core xCenter] ? "_west" : "_east"}]
  dict lappend pairs $side $box
  dict set bank_pair $bank $side
}
set stack [expr {[info exists ::env(SRAM_STACK)] ? $::env(SRAM_STACK) : 1}]
if {[dict size $pairs] != 4 || [lsort -unique [lmap boxes [dict values $pairs] { llength $boxes }]] ne [expr {2 * $stack}]} {
  utl::error FLW 832 "the SRAMs do not stand in a pair at each corner of the core"
}

# crossbar slices: the bank registers and wrappers of a pair, and the logic that feeds only them
set slice [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[$inst isBlock]} continue
  if {[regexp {^core\.memory\.(?:queue|bank)_\w+\[(\d+)\]} $name -> bank]
      || [regexp {^core\.memory\.g_bank\[(\d+)\]\.} $name -> bank]} {
    dict set slice $inst [dict get $bank_pair $bank]
  }
}
if {![dict size $slice]} { utl::error FLW 833 "no bank register of the body store found" }

set reached [dict create]
dict for {seed side} $slice {
  set queue [list $seed]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $slice $source] || [[$source getMaster] isSequential]} continue
        if {![string match {core.memory.*} [plain_name $source]]} continue
        if {[dict exists $reached $source] && $side in [dict get $reached $source]} continue
        dict lappend reached $source $side
        lappend queue $source
      }
    }
  }
}
set cone [dict create]
dict for {inst sides} $reached {
  if {[llength $sides] == 1} { dict set cone $inst [lindex $sides 0] }
}

# a cell that also drives another slice or the hub is shared and stays free
set pruned 1
while {$pruned} {
  set pruned 0
  dict for {inst side} $cone {
    if {![dict exists $cone $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set loads {outside} } else { set loads {} }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set sink [$load getInst]
        if {[dict exists $slice $sink]} {
          lappend loads [dict get $slice $sink]
        } elseif {[dict exists $cone $sink]} {
          lappend loads [dict get $cone $sink]
        } else {
          lappend loads outside
        }
      }
      if {[lsort -unique $loads] ne [list $side]} {
        dict unset cone $inst
        set pruned 1
        break
      }
    }
  }
}
set slice [dict merge $slice $cone]

# members of each region
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst isFixed]} continue
  set name [plain_name $inst]
  if {[dict exists $slice $inst]} {
    dict lappend members slice_[dict get $slice $inst] $inst
  } elseif {[string match {core.operands.*} $name]} {
    dict lappend members hub $inst
  } elseif {[string match {core.sequencer.*} $name]} {
    dict lappend members sequencer $inst
  } elseif {[regexp {^(loader|registers|\w+_crossing|\w+_reset)\.} $name]} {
    dict lappend members west $inst
  } elseif {[regexp {^(unloader|si)\.} $name]} {
    dict lappend members east $inst
  } elseif {[regexp {^thru\.first_} $name]} {
    dict lappend members thru_first $inst
  } elseif {[regexp {^thru\.(out_|second_gate)} $name]} {
    dict lappend members thru_second $inst
  }
}
foreach region {slice_north_west slice_north_east slice_south_west slice_south_east hub sequencer west east
                thru_first thru_second} {
  if {![dict exists $members $region]} { utl::error FLW 834 "region $region has no cells" }
  dict set needed $region [expr {[cell_area [dict get $members $region]] / $utilization}]
}

# slices: the width of the pair, from its mouth toward the die centre
set boxes [dict create]
dict for {side pair} $pairs {
  set low [tcl::mathfunc::min {*}[lmap box $pair { $box xMin }]]
  set high [tcl::mathfunc::max {*}[lmap box $pair { $box xMax }]]
  set pair_bottom [tcl::mathfunc::min {*}[lmap box $pair { $box yMin }]]
  set pair_top [tcl::mathfunc::max {*}[lmap box $pair { $box yMax }]]
  set rows [expr {int(ceil([dict get $needed slice_$side] / ($high - $low) / $row_height))}]
  if {[string match north* $side]} {
    set top [snap [expr {$pair_bottom - $halo}] $row_height [$core yMin] down]
    set bottom [expr {$top - $rows * $row_height}]
  } else {
    set bottom [snap [expr {$pair_top + $halo}] $row_height [$core yMin] up]
    set top [expr {$bottom + $rows * $row_height}]
  }
  dict set boxes slice_$side [list [list $low $bottom $high $top]]
  dict set span $side [list $low $high $pair_bottom $pair_top]
}

# arms: beside the edge between the two slices, and where the cells need more room, a column inside the
# pairs across the whole band between the SRAMs
foreach arm {west east} {
  lassign [dict get $span north_$arm] low high north_sram
  lassign [dict get $span south_$arm] - - - south_sram
  set bottom [lindex [dict get $boxes slice_south_$arm] 0 3]
  set top [lindex [dict get $boxes slice_north_$arm] 0 1]
  set area [dict get $needed $arm]
  set width [snap [expr {min($high - $low, $area / ($top - $bottom))}] $site_width 0 up]
  set width [expr {min($width, $high - $low)}]
  set area [expr {$area - $width * ($top - $bottom)}]
  if {$arm eq "west"} {
    set arm_boxes [list [list $low $bottom [expr {$low + $width}] $top]]
    set inner $high
  } else {
    set arm_boxes [list [list [expr {$high - $width}] $bottom $high $top]]
    set inner $low
  }
  if {$area > 0} {
    set band_bottom [snap [expr {$south_sram + $halo}] $row_height [$core yMin] up]
    set band_top [snap [expr {$north_sram - $halo}] $row_height [$core yMin] down]
    set extra [snap [expr {$area / ($band_top - $band_bottom)}] $site_width 0 up]
    if {$arm eq "west"} {
      lappend arm_boxes [list $inner $band_bottom [snap [expr {$inner + $extra}] $site_width [$core xMin] up] $band_top]
    } else {
      lappend arm_boxes [list [snap [expr {$inner - $extra}] $site_width [$core xMin] down] $band_bottom $inner $band_top]
    }
  }
  dict set boxes $arm $arm_boxes
}

# hub about the centre of the core, the sequencer on its north side
set width [snap [expr {sqrt([dict get $needed hub])}] $site_width 0 up]
set height [snap [expr {[dict get $needed hub] / $width}] $row_height 0 up]
set left [snap [expr {[$core xCenter] - $width / 2}] $site_width [$core xMin] down]
set bottom [snap [expr {[$core yCenter] - $height / 2}] $row_height [$core yMin] down]
dict set boxes hub [list [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]]
set rows [expr {int(ceil([dict get $needed sequencer] / $width / $row_height))}]
dict set boxes sequencer [list [list $left [expr {$bottom + $height}] [expr {$left + $width}] \
  [expr {$bottom + $height + $rows * $row_height}]]]

# through pipeline: the first stage along the north edge under its pins and the second along the south edge
# over its own, so that the hop between them crosses the die and needs no hold padding
foreach {region ports edge} {thru_first thru_in_* north thru_second thru_out_* south} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {![string match $ports [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  if {![llength $xs]} { utl::error FLW 837 "no port matches $ports" }
  set low [snap [tcl::mathfunc::min {*}$xs] $site_width [$core xMin] down]
  set high [snap [tcl::mathfunc::max {*}$xs] $site_width [$core xMin] up]
  set rows [expr {int(ceil([dict get $needed $region] / ($high - $low) / $row_height))}]
  if {$edge eq "north"} {
    set top [snap [$core yMax] $row_height [$core yMin] down]
    dict set boxes $region [list [list $low [expr {$top - $rows * $row_height}] $high $top]]
  } else {
    set bottom [$core yMin]
    dict set boxes $region [list [list $low $bottom $high [expr {$bottom + $rows * $row_height}]]]
  }
}

# every box inside the core, clear of the SRAM halos and of every other region
set taken {}
dict for {side pair} $pairs {
  foreach box $pair {
    lappend taken [list "SRAM halo" [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
  }
}
dict for {region region_boxes} $boxes {
  foreach box $region_boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      utl::error FLW 835 "region $region does not fit into the core"
    }
    foreach other $taken {
      lassign $other owner other_box
      lassign $other_box u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        utl::error FLW 836 "region $region overlaps $owner"
      }
    }
  }
  foreach box $region_boxes { lappend taken [list "region $region" $box] }
}

# regions and their groups; both placers keep a group in its boxes and every other cell out of them,
# whatever the region type, so each is declared exclusive
dict for {region region_boxes} $boxes {
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType EXCLUSIVE
  set room 0.0
  foreach box $region_boxes {
    odb::dbBox_create $fence {*}$box
    lassign $box x1 y1 x2 y2
    set room [expr {$room + double($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $fence $region]
  foreach inst [dict get $members $region] { $group addInst $inst }
  set area [cell_area [dict get $members $region]]
  puts [format "region %-18s %6d cells, %7.1f um2 in %7.1f um2 (%.0f%%): %s" $region \
    [llength [dict get $members $region]] [expr {$area / $dbu / $dbu}] [expr {$room / $dbu / $dbu}] \
    [expr {100.0 * $area / $room}] [join [lmap box $region_boxes { format "(%.2f %.2f %.2f %.2f)" \
    {*}[lmap value $box { expr {double($value) / $dbu} }] }] " "]]
}
