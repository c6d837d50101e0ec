# Every scan flop takes scan_en straight from its pin.
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $net
  }
}
