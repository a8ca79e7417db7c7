# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# each strap layer in whole VDD and VSS pairs, centred on the core, so that both edges keep the same margin
# whatever the outline; pdngen takes the offset to the first strap's centre line
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centred_offset {low high width spacing pitch} {
  set pair [expr {2.0 * $width + $spacing}]
  set pairs [expr {int(floor(($high - $low - $pair) / $pitch)) + 1}]
  set first [expr {($low + $high - ($pairs - 1) * $pitch - $pair) / 2.0}]
  return [format %.3f [expr {$first - $low + $width / 2.0}]]
}

set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# core grid: rails, M5 and M6 straps, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [centred_offset $core_left $core_right 0.12 0.072 5.4]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [centred_offset $core_bottom $core_top 0.288 0.096 5.4]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 \
  -offset [centred_offset $core_left $core_right 0.544 0.544 10.8]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between M6 and M7 need 45 nm between cuts, more than the default array leaves
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps across their M4 pins, joined to the M6 straps above; the core straps come
# within half the row halo of an SRAM, so that the last rail before it still gets its vias
set grid_halo [expr {$::env(SRAM_HALO) / 2.0}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
