source [file join [file dirname [info script]] chain_edit.tcl]

# One flop of the first chain moves to the CLK_LINK clock.
set flop [lindex [dict get $chain_flops $::env(FCSA_SCAN_FIRST)] 10]
reconnect [$flop findITerm CLK] [[$block findBTerm clk_link] getNet]
