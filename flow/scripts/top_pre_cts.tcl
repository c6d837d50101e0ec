source $::env(FCSA_ROOT)/flow/scripts/pre_cts.tcl

# TAP TREES
# The trunks are built already, so the tree builder gets only the outputs of
# the five tap generators. A net that is not listed gets no tree.
set block [ord::get_db_block]
set tap_nets {}
foreach tap {0 1 2 3 4} {
  foreach clock {link fab sys} {
    set inst [$block findInst u_clocking.u_tap$tap.u_mux_$clock.u_or]
    if { $inst == "NULL" } {
      utl::error FLW 944 "clock trees: no mux u_clocking.u_tap$tap.u_mux_$clock"
    }
    lappend tap_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tap_nets]]
puts "Clock trees on [llength $tap_nets] tap nets"
