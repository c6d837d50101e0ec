# TOP LEAVES TO THE PORTS' LATENCY
# The tree builder balances each tap output on its own, so the centre tap's
# trees end earlier than the ports' registers, which sit behind a branch to
# the port and the port's own tree. Buffers go in at the root of each centre
# tap tree until the mean arrival of its registers comes within half a
# buffer's delay of a port's registers at the slow corner: the arrival at a
# port's clock pin plus the port's own latency from its sign-off run.
set block [ord::get_db_block]
set corner slow
set tolerance 13.0
set buffer_cell $::env(FCSA_LEAF_DELAY_CELL)

proc pin_arrival { pin corner } {
  set text [sta::with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin]]]
  if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    utl::error FLW 950 "leaf latency: no rising arrival at $pin"
  }
  return [expr { ($early + $late) / 2 }]
}

# Registers of the whole tree below a net, found through its buffers.
proc sink_mean { net corner } {
  set total 0.0
  set count 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
        continue
      }
      if { [[$iterm getMTerm] getName] == "CLK" } {
        set total [expr { $total + [pin_arrival [$inst getName]/CLK $corner] }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 951 "leaf latency: no registers below [$net getName]"
  }
  return [expr { $total / $count }]
}

foreach {clock port_pin latency} $::env(FCSA_PORT_LATENCY) {
  set driver [$block findInst u_clocking.u_tap4.u_mux_$clock.u_or]
  set net [[$driver findITerm Y] getNet]
  set target [expr { [pin_arrival $port_pin $corner] + $latency }]
  for { set added 0 } { $added < 12 } { incr added } {
    estimate_parasitics -placement
    set mean [sink_mean $net $corner]
    puts [format "Leaf latency %s: top registers %.1f ps, ports' registers %.1f ps, %d buffers added" \
      $clock $mean $target $added]
    if { $mean >= $target - $tolerance } {
      break
    }
    # The tap's own cells are dont_touch, which also guards their nets.
    set name u_tap4_${clock}_delay$added
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name $name -net_name ${name}_net
    $driver setDoNotTouch $kept
    # The router may add a number to the names it is given, so the new
    # buffer is found as the load on the driver's net.
    set inserted ""
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if { [string match ${name}* [[$iterm getInst] getName]] } {
        set inserted [$iterm getInst]
      }
    }
    if { $inserted == "" } {
      utl::error FLW 952 "leaf latency: buffer $name not found behind [$driver getName]"
    }
    set driver $inserted
    set net [[$driver findITerm Y] getNet]
  }
}
detailed_placement

# COLUMN TAP RESET PIPELINES
# Each column tap's CLK_LINK tree clocks the two ports of its column and the
# tap's link reset pipeline. These pipelines and the centre tap's reset
# synchronizer are the top's own CLK_LINK_TAP registers, from whose mean
# arrival the PCS budgets count, so they belong at the latency of the ports'
# registers. They come off the net before the tree is built
# (top_pre_cts.tcl), so that the tree reaches only the ports' clock pins.
# Here they hang on a chain of buffers from the tap's root, and the chain is
# lengthened until their mean arrival comes within half a buffer's delay of
# the column's ports' registers (the mean arrival at the ports' clock pins
# plus the ports' own latency), or until a further buffer would take them
# past the insertion cap.

# Registers and port clock pins of the whole tree below a net.
proc tree_sinks { net } {
  set registers {}
  set port_pins {}
  set buffers {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        lappend port_pins $iterm
        continue
      }
      if { [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
        lappend buffers $inst
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
        continue
      }
      if { [[$iterm getMTerm] getName] == "CLK" } {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $port_pins $buffers]
}

proc pin_late { pin corner } {
  set text [sta::with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin]]]
  if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    utl::error FLW 956 "leaf latency: no rising arrival at $pin"
  }
  return $late
}

proc latest_arrival { iterms corner } {
  set latest -1e9
  foreach iterm $iterms {
    set latest [expr { max($latest, [pin_late [iterm_name $iterm] $corner]) }]
  }
  return $latest
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival { iterms corner } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [pin_arrival [iterm_name $iterm] $corner] }]
  }
  return [expr { $total / [llength $iterms] }]
}

# Clock buffers left driving nothing are taken out, from the leaves up.
proc remove_idle_buffers { buffers } {
  set removed 1
  set count 0
  while { $removed } {
    set removed 0
    foreach inst $buffers {
      if { [$inst isDoNotTouch] } {
        continue
      }
      set out [$inst findITerm Y]
      set net [$out getNet]
      if { $net != "NULL" && [llength [$net getITerms]] > 1 } {
        continue
      }
      if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      set index [lsearch -exact $buffers $inst]
      set buffers [lreplace $buffers $index $index]
      set removed 1
      incr count
      break
    }
  }
  return $count
}

# The router may add a number to the name that it is given, so a new buffer
# is found as the load on the root net whose name starts with that name.
proc new_buffer { root name } {
  foreach iterm [$root getITerms] {
    if { [string match ${name}* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 955 "leaf latency: buffer $name not found on [$root getName]"
}

set port_latency [lindex $::env(FCSA_PORT_LATENCY) 2]
# Cap on the late arrival of the pipeline registers at the slow corner, by
# the router's estimate after the tree: the CLK_LINK insertion limit less a
# margin for the routed wires.
set insertion_cap $::env(FCSA_LINK_INSERTION_CAP)
foreach tap {0 1 2 3} {
  set root_driver [$block findInst u_clocking.u_tap$tap.u_mux_link.u_or]
  set root [[$root_driver findITerm Y] getNet]
  lassign [tree_sinks $root] tree_registers port_pins buffers
  # The pipeline's registers were taken off the net before the tree was
  # built (top_pre_cts.tcl).
  set registers {}
  foreach name [dict get $::fcsa_link_pipelines $tap] {
    lappend registers [[$block findInst $name] findITerm CLK]
  }
  if { [llength $tree_registers] != 0 || [llength $registers] == 0 || [llength $port_pins] == 0 } {
    utl::error FLW 953 "leaf latency: tap $tap has [llength $tree_registers] registers and [llength $port_pins] port clock pins on its CLK_LINK tree, and [llength $registers] off it"
  }
  estimate_parasitics -placement
  set target [expr { [mean_arrival $port_pins $corner] + $port_latency }]

  # Off the tree and onto the root.
  set x 0
  set y 0
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    $iterm connect $root
  }
  set location [list [ord::dbu_to_microns [expr { round($x / [llength $registers]) }]] \
    [ord::dbu_to_microns [expr { round($y / [llength $registers]) }]]]
  set removed [remove_idle_buffers $buffers]

  set kept [$root_driver isDoNotTouch]
  $root_driver setDoNotTouch 0
  set load_pins [lmap iterm $registers { get_pins [iterm_name $iterm] }]
  insert_buffer -net [$root getName] -load_pins $load_pins -buffer_cell $buffer_cell \
    -location $location -buffer_name u_tap${tap}_link_pipeline_delay0 -net_name u_tap${tap}_link_pipeline_net0
  $root_driver setDoNotTouch $kept
  set chain_net [[[new_buffer $root u_tap${tap}_link_pipeline_delay0] findITerm Y] getNet]
  set capped 0
  for { set added 1 } { $added < 12 } { incr added } {
    estimate_parasitics -placement
    set mean [mean_arrival $registers $corner]
    if { $mean >= $target - $tolerance } {
      break
    }
    # A new buffer at the head of the chain takes all of its loads.
    set head [[$chain_net getFirstOutput] getInst]
    set input_net [[$head findITerm A] getNet]
    set kept [$root_driver isDoNotTouch]
    $root_driver setDoNotTouch 0
    insert_buffer -net [$input_net getName] -load_pins [list [get_pins [$head getName]/A]] \
      -buffer_cell $buffer_cell -location $location \
      -buffer_name u_tap${tap}_link_pipeline_delay$added -net_name u_tap${tap}_link_pipeline_net$added
    $root_driver setDoNotTouch $kept
    set new_inst [new_buffer $root u_tap${tap}_link_pipeline_delay$added]
    set chain_net [[$new_inst findITerm Y] getNet]
    # The chain never takes the registers past the cap on CLK_LINK
    # insertion: a buffer that would is taken out again.
    estimate_parasitics -placement
    if { [latest_arrival $registers $corner] > $insertion_cap } {
      set head_input [$head findITerm A]
      $head_input disconnect
      $head_input connect $input_net
      odb::dbInst_destroy $new_inst
      odb::dbNet_destroy $chain_net
      set chain_net [[$head findITerm Y] getNet]
      set capped 1
      puts "Leaf latency tap $tap link pipeline: a buffer more would pass the insertion cap of $insertion_cap ps"
      break
    }
  }
  estimate_parasitics -placement
  set mean [mean_arrival $registers $corner]
  set latest [latest_arrival $registers $corner]
  puts [format "Leaf latency tap %d link pipeline: %d registers at %.1f ps (latest %.1f), ports' registers %.1f ps, %d buffers in the chain, %d tree buffers removed" \
    $tap [llength $registers] $mean $latest $target $added $removed]
  if { !$capped && $mean < $target - 2 * $tolerance } {
    utl::error FLW 954 "leaf latency: tap $tap link pipeline ends at $mean ps, short of $target ps"
  }
}
detailed_placement
