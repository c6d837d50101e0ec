# SCAN STITCHING
# The chains are stitched by location after the first global placement. Each
# chain holds registers of one clock, taken from a stripe along the edge
# with the scan pins, and runs away from that edge and back in an even
# number of columns, so that both of its ends lie near the pins. SDFH has
# QN only, so every stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge $::env(FCSA_SCAN_EDGE)
set first_index $::env(FCSA_SCAN_FIRST)
set max_length $::env(FCSA_SCAN_MAX_LENGTH)

# REGISTERS BY CLOCK
# The clock of each scan flop comes from the constraints, as timing sees it.
set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set pins [get_pins -quiet $name/CLK]
  set clocks {}
  if { [llength $pins] == 1 } {
    foreach clock [get_property $pins clocks] {
      lappend clocks [get_full_name $clock]
    }
  }
  if { [llength $clocks] != 1 } {
    lappend unclocked "$name ($clocks)"
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  # Along the pin edge (u) and away from it (v).
  if { $edge == "south" } {
    set u $x
    set v [expr { $y - double([$die yMin]) / $dbu }]
  } elseif { $edge == "east" } {
    set u $y
    set v [expr { double([$die xMax]) / $dbu - $x }]
  } else {
    utl::error FLW 940 "scan stitch: FCSA_SCAN_EDGE is $edge, not south or east"
  }
  dict lappend domains $clocks [list $inst $u $v]
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 941 "scan stitch: [llength $unclocked] scan flops without exactly one clock: [lrange $unclocked 0 4]"
}

# Splits a list into parts of equal size, the first ones longer by one.
proc split_even { items parts } {
  set count [llength $items]
  set result {}
  set start 0
  for { set part 0 } { $part < $parts } { incr part } {
    set size [expr { $count / $parts + ($part < $count % $parts ? 1 : 0) }]
    lappend result [lrange $items $start [expr { $start + $size - 1 }]]
    incr start $size
  }
  return $result
}

# CHAIN ORDER
# Within a stripe, a column about sqrt(3 / density) wide keeps the sum of
# the steps across and along it smallest.
set chains {}
set plan $::env(FCSA_SCAN_PLAN)
foreach {clock count} $plan {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 942 "scan stitch: no scan flop is clocked by $clock"
  }
  set stripes [split_even [lsort -real -index 1 [dict get $domains $clock]] $count]
  dict unset domains $clock
  foreach stripe $stripes {
    set length [llength $stripe]
    if { $length > $max_length } {
      utl::error FLW 943 "scan stitch: a $clock chain would hold $length flops, over $max_length"
    }
    set low [lindex $stripe 0 1]
    set high [lindex $stripe end 1]
    set depth 0.0
    foreach flop $stripe {
      set depth [expr { max($depth, [lindex $flop 2]) }]
    }
    set width [expr { max($high - $low, 1.0) }]
    set column [expr { sqrt(3.0 * $width * $depth / $length) }]
    set columns [expr { max(1, min(max(2, 2 * round($width / $column / 2.0)), 2 * ($length / 2))) }]
    set order {}
    set upward 1
    foreach part [split_even $stripe $columns] {
      set sorted [lsort -real -index 2 $part]
      if { !$upward } {
        set sorted [lreverse $sorted]
      }
      foreach flop $sorted {
        lappend order [lindex $flop 0]
      }
      set upward [expr { !$upward }]
    }
    lappend chains [list $clock $order]
  }
}
if { [dict size $domains] > 0 } {
  utl::error FLW 944 "scan stitch: no chain is planned for [dict keys $domains]"
}

# A chain must not end on a synchronizer's first stage, so such a flop
# moves one place up its chain.
set checked {}
foreach chain $chains {
  lassign $chain clock order
  set last [expr { [llength $order] - 1 }]
  set position $last
  while { $position > 0 && [string match *first_stage* [[lindex $order $position] getName]] } {
    incr position -1
  }
  if { $position != $last } {
    set order [concat [lrange $order 0 [expr { $position - 1 }]] [lrange $order [expr { $position + 1 }] end] \
      [list [lindex $order $position]]]
  }
  lappend checked [list $clock $order]
}
set chains $checked

# WIRING
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

file mkdir $::env(FCSA_SCAN_DIR)
set summary [open $::env(FCSA_SCAN_DIR)/chains.txt w]
set listing [open $::env(FCSA_SCAN_DIR)/chains.order w]
puts $summary "# After as many shifts as a chain is long, scan_out gives scan_in back, inverted where 'inverting' is yes."
puts $summary [format "%-5s %-9s %-6s %-9s %-12s %-13s %s" chain clock length inverting scan_in scan_out "first and last flop"]
set index $first_index
set total 0
foreach chain $chains {
  lassign $chain clock order
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if { $in_term == "NULL" || $out_term == "NULL" } {
    utl::error FLW 945 "scan stitch: no scan_in or scan_out port with index $index"
  }
  set net [$in_term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $net
  }
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
    puts $listing "$index $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The chain end replaces the tie that held scan_out low.
  set old [$out_term getNet]
  if { $old != "NULL" } {
    $out_term disconnect
    set drivers {}
    set others 0
    foreach iterm [$old getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend drivers [$iterm getInst]
      } else {
        incr others
      }
    }
    if { $others == 0 && [llength [$old getBTerms]] == 0 } {
      foreach tie $drivers {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    utl::error FLW 946 "scan stitch: the last flop of chain $index already drives a port"
  }
  $out_term connect $net

  set length [llength $order]
  puts $summary [format "%-5d %-9s %-6d %-9s %-12s %-13s %s %s" $index $clock $length \
    [expr { $length % 2 ? "yes" : "no" }] "scan_in\[$index\]" "scan_out\[$index\]" \
    [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
  incr total $length
  incr index
}
close $summary
close $listing
puts "Scan stitch: $total flops in [llength $chains] chains, listed in $::env(FCSA_SCAN_DIR)/chains.txt"
