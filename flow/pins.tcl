# ports by interface side, spread over the edge segments that the SRAM pairs leave free
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set stack [expr {[info exists ::env(SRAM_STACK)] ? $::env(SRAM_STACK) : 1}]
set gap [expr {[info exists ::env(SRAM_STACK_GAP)] ? $::env(SRAM_STACK_GAP) : 0.0}]
set sram_height [expr {$stack * double([$sram getHeight]) / $dbu + ($stack - 1) * $gap}]
set halo $::env(SRAM_HALO)
set pair_width [expr {2.0 * $sram_width + $::env(SRAM_CHANNEL)}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { utl::error FLW 801 "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# pitch in whole tracks, at most four, so that the pins fill the segment evenly
proc pin_pitch {span count track} {
  set tracks [expr {int(floor($span / $count / $track))}]
  if {$tracks < 1} { utl::error FLW 802 "$count pins do not fit into $span um" }
  return [expr {min($tracks, 4) * $track}]
}

# routing tracks of a layer along an edge, offset and pitch in um
proc tracks {layer axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$grid eq "NULL"} { utl::error FLW 805 "no tracks on $layer" }
  lassign [$grid getGridPattern$axis 0] origin count step
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc place_row {names layer edge low high} {
  lassign $edge side position
  lassign [tracks $layer [expr {$side eq "x" ? "Y" : "X"}]] offset track
  set count [llength $names]
  set pitch [pin_pitch [expr {$high - $low}] $count $track]
  set first [expr {($low + $high - ($count - 1) * $pitch) / 2.0}]
  set first [expr {$offset + round(($first - $offset) / $track) * $track}]
  set places {}
  foreach name $names {
    if {$side eq "x"} {
      set location [list $position $first]
    } else {
      set location [list $first $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend places $first
    set first [expr {$first + $pitch}]
  }
  return $places
}

# through bus, north edge in, south edge out at the same x positions
set thru_in [ports_matching {thru_in_valid thru_in_data*}]
set thru_out [ports_matching {thru_out_valid thru_out_data*}]
set north_low [expr {$core_left + $pair_width + $halo}]
set north_high [expr {$core_right - $pair_width - $halo}]
set columns [place_row $thru_in M5 [list y $die_height] $north_low $north_high]
foreach name $thru_out x $columns {
  place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
}

# west edge: streams in, clocks, resets and test, APB
set west [ports_matching {smp_* chv_* rst_core_n clk_core clk_apb rst_apb_n scan_en test_mode scan_in* scan_out* apb_*}]
set group [expr {8 * double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set inset [expr {[info exists ::env(SRAM_INSET)] ? round($::env(SRAM_INSET) / $group) * $group : 0.0}]
set side_low [expr {$core_bottom + $inset + $sram_height + $halo}]
set side_high [expr {$core_top - $inset - $sram_height - $halo}]
place_row [lreverse $west] M4 [list x 0.0] $side_low $side_high

# east edge: carriers and system information
set east [ports_matching {car_* si_*}]
place_row [lreverse $east] M4 [list x $die_width] $side_low $side_high

# every signal port placed once
set placed [concat $thru_in $thru_out $west $east]
if {[llength $placed] != [llength [lsort -unique $placed]]} { utl::error FLW 803 "a port matches two interfaces" }
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {$signals != [llength $placed]} {
  utl::error FLW 804 "[llength $placed] of $signals ports belong to an interface"
}
puts "placed [llength $placed] pins"
