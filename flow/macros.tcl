# SRAM pairs in the four corners of the core; a derivative's bank of several macros stands as a stack in
# the site of one
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stack [expr {[info exists ::env(SRAM_STACK)] ? $::env(SRAM_STACK) : 1}]
set gap [expr {[info exists ::env(SRAM_STACK_GAP)] ? round($::env(SRAM_STACK_GAP) * $dbu) : 0}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} { lappend srams [list [$inst getName] $inst] }
}
if {[llength $srams] != 8 * $stack} {
  utl::error FLW 821 "expected [expr {8 * $stack}] instances of $::env(SRAM_MASTER), found [llength $srams]"
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]

set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set site_height [expr {$stack * $sram_height + ($stack - 1) * $gap}]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# banks 0 and 1 north-west, 2 and 3 north-east, 4 and 5 south-west, 6 and 7 south-east
set west [$core xMin]
set east [expr {[$core xMax] - 2 * $sram_width - $channel}]
# a pair may stand in from its north or south core edge by whole groups of eight rows, so that its pins stay
# on the M4 tracks
set group [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set inset [expr {[info exists ::env(SRAM_INSET)] ? round($::env(SRAM_INSET) * $dbu / $group) * $group : 0}]
set south [expr {[$core yMin] + $inset}]
set north [expr {[$core yMax] - $site_height - $inset}]
set corners [list [list $west $north] [list $east $north] [list $west $south] [list $east $south]]

# the left bank of a pair is mirrored, so both face the channel with their pins; the macros of a stack
# keep one orientation, since a macro flipped upside down has its pins off the M4 tracks
set banks {}
for {set index 0} {$index < [llength $srams]} {incr index $stack} {
  lappend banks [lrange $srams $index [expr {$index + $stack - 1}]]
}
foreach {left right} $banks corner $corners {
  lassign $corner x y
  foreach macros [list $left $right] bank_x [list $x [expr {$x + $sram_width + $channel}]] orient {MY R0} {
    set macro_y $y
    foreach inst $macros {
      $inst setOrient $orient
      $inst setLocation $bank_x $macro_y
      $inst setPlacementStatus FIRM
      puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {double($bank_x) / $dbu}] [expr {double($macro_y) / $dbu}]]
      set macro_y [expr {$macro_y + $sram_height + $gap}]
    }
  }

  # only repair and hold buffers go into the channel, which the pins' wires need
  set blockage [odb::dbBlockage_create $block [expr {$x + $sram_width + $halo}] $y \
    [expr {$x + $sram_width + $channel - $halo}] [expr {$y + $site_height}]]
  $blockage setSoft
}
