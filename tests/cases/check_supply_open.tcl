# cuts the supply pin of one cell
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
    $pin disconnect
    break
  }
}
