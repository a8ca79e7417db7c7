# the unit regions steer global placement only: a region keeps every other cell out, so the legalizer would
# push the repair and clock buffers of its own nets out to its edge; each unit stays where it was placed
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set members 0
  set inside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      foreach bound $boxes {
        if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax]
            && [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
          incr inside
          break
        }
      }
    }
    odb::dbGroup_destroy $group
  }
  puts [format "region %-18s %6d of %6d cells inside" [$region getName] $inside $members]
  odb::dbRegion_destroy $region
}
