source $::env(FCSA_ROOT)/flow/scripts/pre_cts.tcl
source $::env(FCSA_ROOT)/flow/scripts/clock_latency.tcl

# COLUMN TAP BRANCHES
# Each column tap brings its three clocks to the clock pins of the column's
# two ports through one buffer each, beside the tap, so that the three clocks
# reach a port's pins together. The port's clk_fab pin carries the most
# wire inside the port, so its branch has the stronger cell. The tree builder does not touch
# these nets. The tap's reset pipelines come off the nets here and hang on
# chains padded to the ports' registers after the tree is built
# (top_leaf_latency.tcl).
set block [ord::get_db_block]
set ::fcsa_pipelines {}
foreach tap {0 1 2 3} {
  foreach clock {link fab sys} {
    set driver [$block findInst u_clocking.u_tap$tap.u_mux_$clock.u_or]
    if { $driver == "NULL" } {
      utl::error FLW 944 "clock trees: no mux u_clocking.u_tap$tap.u_mux_$clock"
    }
    set net [[$driver findITerm Y] getNet]
    set names {}
    set port_pins 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [[[$iterm getInst] getMaster] isBlock] } {
        incr port_pins
        continue
      }
      if { [[$iterm getMTerm] getName] != "CLK" } {
        utl::error FLW 945 "clock trees: tap $tap $clock drives [fcsa_iterm_name $iterm], not a register"
      }
      lappend names [[$iterm getInst] getName]
      $iterm disconnect
    }
    if { [llength $names] == 0 || $port_pins != 2 } {
      utl::error FLW 946 "clock trees: tap $tap $clock drives [llength $names] registers and $port_pins port clock pins"
    }
    dict set ::fcsa_pipelines "$tap $clock" $names

    set box [$driver getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set branch [fcsa_buffer_root $net [dict get $::env(FCSA_BRANCH_CELLS) $clock] u_tap${tap}_${clock}_branch $location]
    $branch setDoNotTouch 1
    [[$branch findITerm Y] getNet] setDoNotTouch 1
    puts "Clock trees: tap $tap $clock, branch [$branch getName] to two ports, [llength $names] pipeline registers off the net"
  }
}

# CENTRE TAP TREES
# The tree builder gets only the centre tap's three outputs, which clock the
# top's own registers and SRAMs.
set tap_nets {}
foreach clock {link fab sys} {
  set inst [$block findInst u_clocking.u_tap4.u_mux_$clock.u_or]
  if { $inst == "NULL" } {
    utl::error FLW 944 "clock trees: no mux u_clocking.u_tap4.u_mux_$clock"
  }
  lappend tap_nets [[[$inst findITerm Y] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tap_nets]]
puts "Clock trees on [llength $tap_nets] tap nets"
