# CLOCK ARRIVALS BELOW A NET
# Shared by the scripts that balance trees against each other. The flow
# sources hooks inside a procedure, so these are defined in the global
# namespace.

proc ::fcsa_pin_arrival { pin corner } {
  set object [get_pins -quiet $pin]
  if { $object == "" } {
    set object [get_ports $pin]
  }
  sta::with_output_to_variable report [list report_arrival -scene $corner -digits 3 $object]
  if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    utl::error FLW 960 "clock latency: no rising arrival at $pin"
  }
  return [list $early $late]
}

proc ::fcsa_iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins, block clock pins and buffers of the tree below a net.
# Clock gates and muxes end the walk: their registers belong to the gated
# clock.
proc ::fcsa_tree_sinks { net } {
  set registers {}
  set block_pins {}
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
        lappend block_pins $iterm
        continue
      }
      if { [regexp {^(BUF|HB)} [$master getName]] } {
        lappend buffers $inst
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
        continue
      }
      if { [[$iterm getMTerm] getName] == "CLK" && [$master isSequential] } {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $block_pins $buffers]
}

# Mean of early and late arrival over some pins, and the latest late one.
proc ::fcsa_mean_arrival { iterms corner } {
  if { [llength $iterms] == 0 } {
    utl::error FLW 961 "clock latency: no pins to average"
  }
  set total 0.0
  foreach iterm $iterms {
    lassign [fcsa_pin_arrival [fcsa_iterm_name $iterm] $corner] early late
    set total [expr { $total + ($early + $late) / 2.0 }]
  }
  return [expr { $total / [llength $iterms] }]
}

proc ::fcsa_latest_arrival { iterms corner } {
  set latest -1e9
  foreach iterm $iterms {
    lassign [fcsa_pin_arrival [fcsa_iterm_name $iterm] $corner] early late
    set latest [expr { max($latest, $late) }]
  }
  return $latest
}

# The router may add a number to the name that it is given, so a new buffer
# is found as the load on a net whose instance name starts with that name.
proc ::fcsa_new_buffer { net name } {
  foreach iterm [$net getITerms] {
    if { [string match ${name}* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 962 "clock latency: buffer $name not found on [$net getName]"
}

# Puts a buffer between a net's driver and all its loads, and returns it.
# A driving cell may be dont_touch, which also guards its net.
proc ::fcsa_buffer_root { net cell name location } {
  set driver [$net getFirstOutput]
  set kept 0
  if { $driver != "NULL" } {
    set kept [[$driver getInst] isDoNotTouch]
    [$driver getInst] setDoNotTouch 0
  }
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  set options [list -net [$net getName] -buffer_cell $cell -buffer_name $name -net_name ${name}_net]
  if { $location != {} } {
    lappend options -location $location
  }
  insert_buffer {*}$options
  if { $driver != "NULL" } {
    [$driver getInst] setDoNotTouch $kept
  }
  $net setDoNotTouch $kept_net
  return [fcsa_new_buffer $net $name]
}

# Moves an input pin to another net, which may be dont_touch.
proc ::fcsa_move_input { iterm net } {
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if { $touched != "NULL" } {
      set kept($touched) [$touched isDoNotTouch]
      $touched setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched [list $old $net] {
    if { $touched != "NULL" } {
      $touched setDoNotTouch $kept($touched)
    }
  }
}

# Takes a buffer out again: its loads go back onto its input net.
proc ::fcsa_remove_buffer { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    fcsa_move_input $iterm $input
  }
  $output setDoNotTouch 0
  odb::dbNet_destroy $output
  return $input
}
