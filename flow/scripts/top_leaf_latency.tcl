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
