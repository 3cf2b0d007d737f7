# One cell loses its VDD pin's connection.
# expect: place check: 1 supply pins unconnected
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL"} {
    $pin disconnect
    break
  }
}
