# One cell loses its VDD connection.
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDD]
  if { $pin != "NULL" && ![[$inst getMaster] isBlock] } {
    $pin disconnect
    puts "test edit: [$inst getName]/VDD disconnected"
    break
  }
}
