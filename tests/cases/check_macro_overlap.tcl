# moves the second SRAM onto the first
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
[lindex $srams 1] setPlacementStatus PLACED
[lindex $srams 1] setLocation {*}[[lindex $srams 0] getLocation]
