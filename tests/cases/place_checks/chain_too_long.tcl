source [file join [file dirname [info script]] chain_edit.tcl]

# The first chain runs on through the second and ends on its own scan_out.
set first $::env(FCSA_SCAN_FIRST)
set second [expr { $first + 1 }]
set end_of_first [[[lindex [dict get $chain_flops $first] end] findITerm QN] getNet]
set end_of_second [[[lindex [dict get $chain_flops $second] end] findITerm QN] getNet]
reconnect [[lindex [dict get $chain_flops $second] 0] findITerm SI] $end_of_first
[$block findBTerm "scan_out\[$second\]"] disconnect
[$block findBTerm "scan_out\[$first\]"] disconnect
[$block findBTerm "scan_out\[$first\]"] connect $end_of_second
