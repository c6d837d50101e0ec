source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report_dir $::env(FCSA_ECO_REPORT)
file mkdir $report_dir
set start_cells [llength [$block getInsts]]

# EDIT HELPERS
# Every net that an edit touches is rerouted, and every new cell is the only
# one that the legalizer may move.
set ::eco_cells {}
set ::eco_nets {}
set ::eco_removed {}
set ::eco_sweep_nets {}
set ::eco_chain {}

# Names from Verilog keep their brackets; the database may hold them escaped.
proc eco_find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 971 "eco: net $name not found"
  }
  return $net
}

proc eco_find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 972 "eco: cell $name not found"
  }
  return $inst
}

proc eco_touch { net } {
  if { [lsearch -exact $::eco_nets [$net getName]] < 0 } {
    lappend ::eco_nets [$net getName]
  }
}

# A new net, named by the ECO.
proc eco_net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 973 "eco: net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

# The net on a pin of a named cell, and the net of a port.
proc eco_pin_net { inst_name pin } {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 976 "eco: pin $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

# The changed registers' centre, where new logic will be placed.
proc eco_anchor { args } {
  set x 0
  set y 0
  foreach name $args {
    set box [[eco_find_inst $name] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set ::eco_anchor_xy [list [expr { $x / [llength $args] }] [expr { $y / [llength $args] }]]
}

proc eco_buffer_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc eco_driver_distance { net } {
  lassign $::eco_anchor_xy anchor_x anchor_y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
      return [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - $anchor_x) \
                   + abs(([$box yMin] + [$box yMax]) / 2.0 - $anchor_y) }]
    }
  }
  return 1e18
}

# Of nets that carry one value, the one whose driver is nearest to the
# changed registers.
proc eco_near_net { args } {
  set best [eco_find_net [lindex $args 0]]
  if { [llength $args] == 1 || ![info exists ::eco_anchor_xy] } {
    return $best
  }
  set best_distance [eco_driver_distance $best]
  foreach name [lrange $args 1 end] {
    set net [eco_find_net $name]
    set distance [eco_driver_distance $net]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# An input port of the release feeds one port buffer and nothing else (the
# port_buffers rule), and repair has grown a buffer tree behind it. New logic
# reads the net of that tree whose driver is nearest to the changed
# registers, so that the port keeps its single load and no new wire runs
# from the die edge.
proc eco_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 977 "eco: port $name has no net"
  }
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" } {
    return $net
  }
  set sinks [$net getITerms]
  if { [llength $sinks] != 1 } {
    utl::error FLW 981 "eco: input port $name has [llength $sinks] loads, not one port buffer"
  }
  set buffer [[lindex $sinks 0] getInst]
  if { ![string match "BUF*" [[$buffer getMaster] getName]] } {
    utl::error FLW 982 "eco: input port $name feeds [[$buffer getMaster] getName], not a buffer"
  }
  set best [eco_buffer_output $buffer]
  if { $best == "NULL" } {
    utl::error FLW 983 "eco: the port buffer of $name drives no net"
  }
  if { ![info exists ::eco_anchor_xy] } {
    return $best
  }
  lassign $::eco_anchor_xy anchor_x anchor_y
  set best_distance 1e18
  set queue [list $buffer]
  while { [llength $queue] > 0 } {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set tree_net [eco_buffer_output $driver]
    if { $tree_net == "NULL" } {
      continue
    }
    set box [$driver getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - $anchor_x) \
                       + abs(([$box yMin] + [$box yMax]) / 2.0 - $anchor_y) }]
    if { $distance < $best_distance } {
      set best $tree_net
      set best_distance $distance
    }
    foreach iterm [$tree_net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [string match "BUF*" [[$load getMaster] getName]] } {
        lappend queue $load
      }
    }
  }
  puts "ECO: port $name read from net [$best getName], [format %.1f [expr { $best_distance / [[ord::get_db_tech] getDbUnitsPerMicron] }]] um from the changed registers"
  return $best
}

# A new cell: its output on a new net, its inputs on the nets given.
proc eco_gate { name master_name output_pin output_net args } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 974 "eco: master $master_name not found"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm $output_pin] connect [eco_find_net $output_net]
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 975 "eco: $master_name has no pin $pin"
    }
    $iterm connect $net
    eco_touch $net
  }
  lappend ::eco_cells $name
}

# A new register of the scan flop that the release uses, on the clock and
# scan enable nets of a sibling register, and put into the sibling's scan
# chain just ahead of it.
proc eco_flop { name sibling_name output_net } {
  set block [ord::get_db_block]
  # The release's register names hold escaped brackets, as read from Verilog.
  set name [string map {[ \\[ ] \\]} $name]
  set sibling [eco_find_inst $sibling_name]
  set master [$sibling getMaster]
  set inst [odb::dbInst_create $block $master $name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [eco_pin_net $sibling_name $pin]
  }
  set scan_in [$sibling findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm QN] connect [eco_find_net $output_net]
  $scan_in connect [eco_find_net $output_net]
  eco_touch $chain_net
  lappend ::eco_cells $name
  lappend ::eco_chain [list $name [$sibling getName]]
}

# Moves a register's input, or an output port, to the changed logic. The net
# that fed it is swept once every move is made.
proc eco_move_input { inst_name pin net } {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    eco_touch $old
    lappend ::eco_sweep_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_move_port { name net } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  eco_touch $old
  lappend ::eco_sweep_nets [$old getName]
  $bterm disconnect
  $bterm connect $net
  eco_touch $net
}

# Cells that drive nothing after the moves are taken out, and then the cells
# that fed only them. Registers, macros and clock cells stay.
proc eco_sweep {} {
  set block [ord::get_db_block]
  set pending $::eco_sweep_nets
  while { [llength $pending] > 0 } {
    set next {}
    foreach name $pending {
      set net [$block findNet $name]
      if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set driver "NULL"
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads > 0 || $driver == "NULL" } {
        continue
      }
      set master [[$driver getMaster] getName]
      if { ![regexp {^(INV|BUF|[A-Z0-9]+x)} $master] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
           || [$driver isDoNotTouch] } {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if { $input != "NULL" && ![$iterm isOutputSignal] && [$input getSigType] == "SIGNAL" } {
          lappend next [$input getName]
          eco_touch $input
        }
      }
      lappend ::eco_removed [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets $name]
    }
    set pending [lsort -unique $next]
  }
}

# New cells start at the mean place of the cells that drive their inputs and
# that their outputs drive, from where the legalizer moves them to free
# sites. Other loads of a shared input net do not count, since a reset or an
# enable reaches far.
proc eco_place {} {
  set block [ord::get_db_block]
  for { set round 0 } { $round < 3 } { incr round } {
    foreach name $::eco_cells {
      set inst [$block findInst $name]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
          continue
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if { $cell == $inst || ![$cell isPlaced] || [$other isOutputSignal] == $output } {
            continue
          }
          lassign [$cell getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if { $count > 0 } {
        $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach name $::eco_cells {
    if { ![[$block findInst $name] isPlaced] } {
      utl::error FLW 978 "eco: cell $name has no placed neighbour"
    }
  }
}

# START STATE
# Fill is taken out and put back after routing.
remove_fillers
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Cells of the start state keep their places; new cells and repair buffers
# are legalized into free sites around them.
proc eco_legalize { status } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [dict exists $status [$inst getName]] && [$inst isPlaced] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $status $name] } {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  check_placement
}

# Pins on the touched nets, for the timing reports.
proc eco_touched_pins {} {
  set pins {}
  foreach name $::eco_nets {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

proc eco_report { file label } {
  set pins [eco_touched_pins]
  set report [open $file a]
  foreach corner [expr { [llength $pins] > 0 ? [sta::corners] : {} }] {
    foreach kind {max min} {
      set paths [find_timing_paths -through [get_pins $pins] -path_delay $kind -corner [$corner name] \
        -group_path_count 1]
      foreach path $paths {
        set line [format "%s: %s %s worst slack through the touched nets %.1f ps" $label [$corner name] \
          $kind [get_property $path slack]]
        puts $report $line
        puts "ECO $line"
      }
    }
  }
  close $report
}

# NETLIST CHANGE
global_route -start_incremental
source $::env(FCSA_ECO_EDITS)
eco_sweep
eco_place
global_connect
puts "ECO: [llength $::eco_cells] cells added, [llength $::eco_removed] removed, [llength $::eco_nets] nets touched"
set chain_file [open $report_dir/eco_chain.txt w]
foreach entry $::eco_chain {
  puts $chain_file $entry
}
close $chain_file
eco_legalize $status

# The touched nets lose their old wires and take new guides.
foreach name $::eco_nets {
  set wire [[eco_find_net $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# REPAIR ON THE TOUCHED NETS
# Every other net and every cell of the start state is dont_touch while
# setup and hold are repaired, so the repair resizes and buffers only the
# changed logic.
set report_file $report_dir/eco_timing.rpt
file delete $report_file
estimate_parasitics -global_routing
eco_report $report_file "global route"
set untouched {}
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [lsearch -exact $::eco_nets [$net getName]] < 0 } {
    lappend untouched [$net getName]
  }
}
set start_insts {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::eco_cells [$inst getName]] < 0 } {
    lappend start_insts [$inst getName]
  }
}
if { [llength $::eco_nets] > 0 } {
  set_dont_touch [get_nets $untouched]
  set_dont_touch [get_cells $start_insts]
  global_route -start_incremental
  # Slew, capacitance and fanout first: new logic may read a net far from
  # its driver (a port buffer at the die edge, for example).
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  eco_legalize $status
  global_route -end_incremental
  unset_dont_touch [get_nets $untouched]
  unset_dont_touch [get_cells $start_insts]
  estimate_parasitics -global_routing
  eco_report $report_file "after repair"
}

# DETAILED ROUTING
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco.spef
write_spef $spef
read_spef $spef
eco_report $report_file "routed"

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set end_cells [llength [$block getInsts]]
puts "ECO: cells $start_cells before fill removal, $end_cells after"
write_db $::env(RESULTS_DIR)/5_route.odb
file delete $spef
