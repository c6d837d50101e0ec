# The design is timed by the constraints as committed, not by the flow's
# copy of them, which has dropped whatever matched nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FCSA_ODB)

set block [ord::get_db_block]
set failures {}
file mkdir $::env(FCSA_REPORT_DIR)

# The tests of this check break a copy of the design here.
if { [info exists ::env(FCSA_CHECK_EDIT)] && $::env(FCSA_CHECK_EDIT) != "" } {
  source $::env(FCSA_CHECK_EDIT)
}

# CONSTRAINTS THAT MATCH NOTHING
# The queries record every empty answer while the constraints are read.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::original_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::original_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::original_$query ::$query
}
foreach miss $::unmatched {
  lappend failures "constraint matches nothing: $miss"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(FCSA_REPORT_DIR)/[file rootname $::env(FCSA_ODB)].setup
file delete $setup_report
check_setup -verbose -unconstrained_endpoints > $setup_report
set channel [open $setup_report]
set text [read $channel]
close $channel
if { [regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count] } {
  lappend failures "$count unconstrained endpoints, listed in $setup_report"
}

# SCAN CHAINS
# Each chain is traced from its scan_in pin through SI and QN, and through
# the buffers and inverter pairs that repair put on it, to the scan_out pin
# of the same index.
# Chain counts per clock and the length limit are the specification's.
set scan_plans {
  fcsa_port {0 {CLK_FAB 9 CLK_SYS 4 CLK_LINK 1}}
  fcsa_top {112 {CLK_FAB 15 CLK_SYS 1}}
}
set scan_max_length 1000
lassign [dict get $scan_plans $::env(DESIGN_NAME)] first_chain scan_plan

proc chain_step { net } {
  set flops {}
  set outputs {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend flops $inst
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin == "A" } {
        set next [[$inst findITerm Y] getNet]
        if { $next != "NULL" } {
          lappend nets $next
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend outputs [$bterm getName]
      }
    }
  }
  return [list $flops $outputs]
}

proc flop_clock { inst } {
  set clocks {}
  foreach clock [get_property [get_pins -quiet [$inst getName]/CLK] clocks] {
    lappend clocks [get_full_name $clock]
  }
  return $clocks
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chain_count 0
foreach {clock count} $scan_plan {
  incr chain_count $count
}
set on_chains [dict create]
set chains_by_clock [dict create]
set traced {}
for { set index $first_chain } { $index < $first_chain + $chain_count } { incr index } {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  if { $in_term == "NULL" || [$in_term getNet] == "NULL" } {
    lappend failures "scan chain $index: no scan_in\[$index\] pin with a net"
    continue
  }
  set net [$in_term getNet]
  set order {}
  set problem ""
  while { 1 } {
    lassign [chain_step $net] flops outputs
    if { [llength $flops] == 0 && $outputs == [list "scan_out\[$index\]"] } {
      break
    }
    if { [llength $flops] != 1 || [llength $outputs] > 0 } {
      set problem "after [llength $order] flops it reaches [llength $flops] SI pins and ports {$outputs}"
      break
    }
    set inst [lindex $flops 0]
    if { [dict exists $on_chains [$inst getName]] } {
      set problem "[$inst getName] is on chain [dict get $on_chains [$inst getName]] already"
      break
    }
    dict set on_chains [$inst getName] $index
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set problem "[$inst getName] drives nothing from QN"
      break
    }
  }
  if { $problem != "" } {
    lappend failures "scan chain $index does not reach scan_out\[$index\]: $problem"
    continue
  }
  set clocks {}
  foreach inst $order {
    foreach clock [flop_clock $inst] {
      if { $clock ni $clocks } {
        lappend clocks $clock
      }
    }
  }
  set length [llength $order]
  if { [llength $clocks] != 1 } {
    lappend failures "scan chain $index holds flops of the clocks {$clocks}"
  } else {
    dict incr chains_by_clock [lindex $clocks 0]
  }
  if { $length == 0 || $length > $scan_max_length } {
    lappend failures "scan chain $index holds $length flops, limit $scan_max_length"
  }
  if { $length > 0 && [string match *first_stage* [[lindex $order end] getName]] } {
    lappend failures "scan chain $index ends on a synchronizer's first stage [[lindex $order end] getName]"
  }
  if { $length > 0 } {
    lappend traced [list $index [lindex $clocks 0] $length \
      [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
  }
}
foreach {clock count} $scan_plan {
  set found [expr { [dict exists $chains_by_clock $clock] ? [dict get $chains_by_clock $clock] : 0 }]
  if { $found != $count } {
    lappend failures "scan: $found chains in $clock, $count planned"
  }
}
if { [dict size $on_chains] != $scan_flops } {
  lappend failures "scan: [dict size $on_chains] of $scan_flops scan flops are on the chains"
}

# The chain list for the shift simulation must describe this netlist.
set chain_file $::env(FCSA_SCAN_DIR)/chains.txt
if { ![file readable $chain_file] } {
  lappend failures "scan: the chain list $chain_file cannot be read"
} else {
  set listed {}
  set channel [open $chain_file]
  foreach line [split [read $channel] \n] {
    if { [regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)$} $line -> index clock length first last] } {
      lappend listed [list $index $clock $length $first $last]
    }
  }
  close $channel
  if { $listed != $traced } {
    lappend failures "scan: $chain_file does not match the chains traced in the netlist"
  }
}

# SCAN ENABLE TREE
# scan_en must reach every scan flop through a buffer tree whose nets keep
# the fanout limit of the flow constraints.
set scan_enable_fanout 32
set enable_term [$block findBTerm scan_en]
set enable_pins 0
set widest 0
set nets [expr { $enable_term == "NULL" ? {} : [list [$enable_term getNet]] }]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SE" } {
      incr enable_pins
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr { max($widest, $loads) }]
}
if { $enable_pins != $scan_flops } {
  lappend failures "scan_en reaches $enable_pins of $scan_flops scan flops"
}
if { $widest > $scan_enable_fanout } {
  lappend failures "a net of the scan_en tree drives $widest loads, limit $scan_enable_fanout"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if { [info exists ::env(FCSA_LEGAL)] && $::env(FCSA_LEGAL) } {
  if { [catch { check_placement -verbose } message] } {
    lappend failures "placement is not legal: $message"
  }
}

# FLAVOURS
# Repair swaps flavours too, so the SLVT share is held again after it.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![string match TAPCELL* $name] } {
    incr cells
    if { $flavour == "SL" } {
      incr slvt
    }
  }
}
set slvt_pct [expr { 100.0 * $slvt / max($cells, 1) }]
if { $slvt_pct > $::env(FCSA_SLVT_MAX_PCT) } {
  lappend failures [format "SLVT is %.1f%% of the cells, over %s%%" $slvt_pct $::env(FCSA_SLVT_MAX_PCT)]
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  lappend failures "$open_pins supply pins are on no net"
}
# Cells reach the rails only once they sit in rows, so the grid is traced
# after legalization.
if { [info exists ::env(FCSA_LEGAL)] && $::env(FCSA_LEGAL) } {
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      lappend failures "supply $net does not reach every cell: $message"
    }
  }
}

set report [open $::env(FCSA_REPORT_DIR)/[file rootname $::env(FCSA_ODB)].checks w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "[llength $failures] failures"
close $report
if { [llength $failures] > 0 } {
  utl::error FLW 910 "[llength $failures] place checks failed"
}
puts [format "Place checks passed: constraints, endpoints, %d scan chains, scan_en fanout %d, %d macros, SLVT %.1f%%, supplies" \
  [llength $traced] $widest [llength $macros] $slvt_pct]
