# puts one standard cell half a site off its row
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 27}] [expr {$y + 135}]
    break
  }
}
