# SRAM pairs in the four corners of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} { lappend srams [list [$inst getName] $inst] }
}
if {[llength $srams] != 8} {
  utl::error FLW 821 "expected 8 instances of $::env(SRAM_MASTER), found [llength $srams]"
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]

set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# banks 0 and 1 north-west, 2 and 3 north-east, 4 and 5 south-west, 6 and 7 south-east
set west [$core xMin]
set east [expr {[$core xMax] - 2 * $sram_width - $channel}]
set south [$core yMin]
set north [expr {[$core yMax] - $sram_height}]
set corners [list [list $west $north] [list $east $north] [list $west $south] [list $east $south]]

# the left SRAM of a pair is mirrored, so both face the channel with their pins
foreach {left right} $srams corner $corners {
  lassign $corner x y
  $left setOrient MY
  $left setLocation $x $y
  $right setOrient R0
  $right setLocation [expr {$x + $sram_width + $channel}] $y
  foreach inst [list $left $right] {
    $inst setPlacementStatus FIRM
    puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
  }

  # only repair and hold buffers go into the channel, which the pins' wires need
  set blockage [odb::dbBlockage_create $block [expr {$x + $sram_width + $halo}] $y \
    [expr {$x + $sram_width + $channel - $halo}] [expr {$y + $sram_height}]]
  $blockage setSoft
}
