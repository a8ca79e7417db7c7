# the floorplan's timing repair sizes cells too, so the flow's barred cells are barred here already
set_dont_use $::env(DONT_USE_CELLS)

# die outline from the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization $::env(FLOOR_UTILIZATION)
set aspect $::env(FLOOR_ASPECT)
set margin $::env(FLOOR_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# the die is exactly aspect:1, the core sits inside it by the margin
set linear [expr {2.0 * $margin * ($aspect + 1.0)}]
set constant [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]

# rows come in groups of eight, so that an SRAM flush with the top core edge keeps its pins on the M4 tracks
set best {}
set rough [expr {int(round(($die_height - 2.0 * $margin) / $row_height / 8.0))}]
foreach groups [list [expr {$rough - 1}] $rough [expr {$rough + 1}]] {
  set rows [expr {8 * $groups}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set sites [expr {int(round(($aspect * $die_height - 2.0 * $margin) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set error [expr {abs(($cell_area + $macro_area) / ($core_width * $core_height) - $utilization)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $rows $sites $core_width $core_height]
  }
}
lassign $best error rows sites core_width core_height

set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
