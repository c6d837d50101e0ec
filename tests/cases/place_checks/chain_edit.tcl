# CHAIN LIST
# Flops of each chain in order, by the names that the database gives them.
set block [ord::get_db_block]
set chain_flops [dict create]
set channel [open $::env(FCSA_SCAN_DIR)/chains.order]
foreach line [split [read $channel] \n] {
  if { [llength $line] == 3 } {
    lassign $line chain position name
    dict lappend chain_flops $chain [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
}
close $channel

proc reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}
