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

# COLUMN TAP RESET PIPELINES
# Each column tap's CLK_LINK net clocks the two ports of its column and the
# tap's link reset pipeline. The pipelines come off the net before the tree
# is built, so that the tree only reaches the two ports' clock pins; after
# the tree they hang on a chain of buffers from the tap's root, padded to
# the ports' register latency (top_leaf_latency.tcl). With the pipelines on
# the net the tree builder reached the ports' registers 30 to 60 ps later
# from one netlist to the next.
set ::fcsa_link_pipelines {}
foreach tap {0 1 2 3} {
  set inst [$block findInst u_clocking.u_tap$tap.u_mux_link.u_or]
  set net [[$inst findITerm Y] getNet]
  set names {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [[$iterm getMTerm] getName] != "CLK" } {
      utl::error FLW 945 "clock trees: tap $tap CLK_LINK drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register"
    }
    lappend names [[$iterm getInst] getName]
    $iterm disconnect
  }
  if { [llength $names] == 0 } {
    utl::error FLW 946 "clock trees: tap $tap CLK_LINK drives no register"
  }
  puts "Clock trees: tap $tap link pipeline, [llength $names] registers off the net until the tree is built"
  lappend ::fcsa_link_pipelines $tap $names
}
