# TOP LEAVES TO THE PORTS' LATENCY
# Every clock is to reach the registers of both levels at one latency. A
# port's registers sit behind its column's branch and the port's own tree,
# whose mean latency for each clock pin the port's abstract gives. The top's
# own registers and the column taps' reset pipelines are brought to that
# latency here, at the slow corner, within half a buffer's delay.
source $::env(FCSA_ROOT)/flow/scripts/clock_latency.tcl

set block [ord::get_db_block]
set corner slow
set tolerance 13.0
set buffer_cell $::env(FCSA_LEAF_DELAY_CELL)

# PORT LATENCY
set port_latency {}
set file [open $::env(FCSA_PORT_LATENCY_FILE)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^clk_(link|fab|sys) +[0-9]+ +([0-9.]+) +[0-9.]+$} $line -> clock mean] } {
    dict set port_latency $clock $mean
  }
}
close $file
foreach clock {link fab sys} {
  if { ![dict exists $port_latency $clock] } {
    utl::error FLW 950 "leaf latency: no clk_$clock latency in $::env(FCSA_PORT_LATENCY_FILE)"
  }
}

# TARGETS
# For each column and clock: the mean arrival at the two ports' clock pins
# plus the port's own latency. The ports' three clocks reach their registers
# at one latency, and most transfers at the top run between two of its own
# clocks or between a top clock and another port clock, so every top tree
# aims at the mean of all twelve, and each column's reset pipelines at the
# mean of their column's three.
estimate_parasitics -placement
set targets {}
set all 0.0
foreach tap {0 1 2 3} {
  dict set column_sum $tap 0.0
}
foreach clock {link fab sys} {
  foreach tap {0 1 2 3} {
    set root [[[$block findInst u_clocking.u_tap$tap.u_mux_$clock.u_or] findITerm Y] getNet]
    set branch [fcsa_new_buffer $root u_tap${tap}_${clock}_branch]
    lassign [fcsa_tree_sinks [[$branch findITerm Y] getNet]] registers port_pins
    if { [llength $registers] != 0 || [llength $port_pins] != 2 } {
      utl::error FLW 953 "leaf latency: tap $tap $clock branch drives [llength $registers] registers and [llength $port_pins] port pins"
    }
    set pins [fcsa_mean_arrival $port_pins $corner]
    set target [expr { $pins + [dict get $port_latency $clock] }]
    dict set column_sum $tap [expr { [dict get $column_sum $tap] + $target }]
    set all [expr { $all + $target }]
    puts [format "Leaf latency tap %d %s: ports' pins at %.1f ps, their registers at %.1f ps" $tap $clock $pins $target]
  }
}
# The estimate here reads each centre tap tree's error from the routed
# arrival differently from the ports' (FCSA_LEAF_ESTIMATE_OFFSET), so each
# tree's aim is moved by that much.
foreach clock {link fab sys} {
  dict set targets "4 $clock" [expr { $all / 12 + [dict get $::env(FCSA_LEAF_ESTIMATE_OFFSET) $clock] }]
  foreach tap {0 1 2 3} {
    dict set targets "$tap $clock" [expr { [dict get $column_sum $tap] / 3 }]
  }
}
puts [format "Leaf latency: the top's trees aim at %.1f ps" [expr { $all / 12 }]]

# CENTRE TAP TREES
# Buffers go in at the root of each tree.
foreach clock {link fab sys} {
  set driver [$block findInst u_clocking.u_tap4.u_mux_$clock.u_or]
  set net [[$driver findITerm Y] getNet]
  set target [dict get $targets "4 $clock"]
  set buffer ""
  set previous ""
  for { set added 0 } { $added < 12 } { incr added } {
    estimate_parasitics -placement
    lassign [fcsa_tree_sinks $net] registers
    set mean [fcsa_mean_arrival $registers $corner]
    puts [format "Leaf latency tap 4 %s: %d registers at %.1f ps, ports' registers %.1f ps, %d buffers added" \
      $clock [llength $registers] $mean $target $added]
    # A buffer that leaves the mean farther from the aim than before comes
    # out again.
    if { $previous != "" && abs($mean - $target) > abs($previous - $target) } {
      fcsa_remove_buffer $buffer
      estimate_parasitics -placement
      set mean [fcsa_mean_arrival $registers $corner]
      puts [format "Leaf latency tap 4 %s: the last buffer taken out again, registers at %.1f ps" $clock $mean]
      break
    }
    if { $mean >= $target - $tolerance } {
      break
    }
    set previous $mean
    set buffer [fcsa_buffer_root $net $buffer_cell u_tap4_${clock}_delay$added {}]
    $buffer setDoNotTouch 1
  }
}
detailed_placement

# COLUMN TAP RESET PIPELINES
# The pipelines came off their taps' nets before the tree was built
# (top_pre_cts.tcl). Here each hangs on a chain of buffers from its tap's
# root, lengthened until its registers' mean arrival comes within half a
# buffer of the column's ports' registers, or until a further buffer would
# take them past the clock's insertion cap.
foreach {key names} $::fcsa_pipelines {
  lassign $key tap clock
  set root_driver [$block findInst u_clocking.u_tap$tap.u_mux_$clock.u_or]
  set root [[$root_driver findITerm Y] getNet]
  set target [dict get $targets $key]
  set cap [expr { $clock == "link" ? $::env(FCSA_LINK_INSERTION_CAP) : $::env(FCSA_DIVIDED_INSERTION_CAP) }]
  set registers {}
  set x 0
  set y 0
  foreach name $names {
    set iterm [[$block findInst $name] findITerm CLK]
    lappend registers $iterm
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    $iterm connect $root
  }
  set location [list [ord::dbu_to_microns [expr { round($x / [llength $registers]) }]] \
    [ord::dbu_to_microns [expr { round($y / [llength $registers]) }]]]

  set kept [$root_driver isDoNotTouch]
  $root_driver setDoNotTouch 0
  set stem u_tap${tap}_${clock}_pipeline_delay
  insert_buffer -net [$root getName] -load_pins [lmap iterm $registers { get_pins [fcsa_iterm_name $iterm] }] \
    -buffer_cell $buffer_cell -location $location -buffer_name ${stem}0 -net_name ${stem}_net0
  $root_driver setDoNotTouch $kept
  set chain_net [[[fcsa_new_buffer $root ${stem}0] findITerm Y] getNet]
  set capped 0
  for { set added 1 } { $added < 12 } { incr added } {
    estimate_parasitics -placement
    set mean [fcsa_mean_arrival $registers $corner]
    if { $mean >= $target - $tolerance } {
      break
    }
    # A new buffer at the head of the chain takes all of its loads.
    set head [[$chain_net getFirstOutput] getInst]
    set input_net [[$head findITerm A] getNet]
    set kept [$root_driver isDoNotTouch]
    $root_driver setDoNotTouch 0
    insert_buffer -net [$input_net getName] -load_pins [list [get_pins [$head getName]/A]] \
      -buffer_cell $buffer_cell -location $location -buffer_name $stem$added -net_name ${stem}_net$added
    $root_driver setDoNotTouch $kept
    set new_inst [fcsa_new_buffer $root $stem$added]
    set chain_net [[$new_inst findITerm Y] getNet]
    # A buffer that would take the registers past the cap is taken out again.
    estimate_parasitics -placement
    if { [fcsa_latest_arrival $registers $corner] > $cap } {
      set head_input [$head findITerm A]
      $head_input disconnect
      $head_input connect $input_net
      odb::dbInst_destroy $new_inst
      odb::dbNet_destroy $chain_net
      set capped 1
      puts "Leaf latency tap $tap $clock pipeline: a buffer more would pass the insertion cap of $cap ps"
      break
    }
  }
  estimate_parasitics -placement
  set mean [fcsa_mean_arrival $registers $corner]
  set latest [fcsa_latest_arrival $registers $corner]
  puts [format "Leaf latency tap %d %s pipeline: %d registers at %.1f ps (latest %.1f), ports' registers %.1f ps, %d buffers" \
    $tap $clock [llength $registers] $mean $latest $target $added]
  if { !$capped && $mean < $target - 2 * $tolerance } {
    utl::error FLW 954 "leaf latency: tap $tap $clock pipeline ends at $mean ps, short of $target ps"
  }
}
detailed_placement

# FORWARDED CLOCKS
# emu_clk and ahb_hclk leave through a buffer each from the CLK_SYS tree.
# Each buffer's input moves to the tree net at which its output pin comes
# nearest the mean arrival of the top's CLK_SYS registers.
set sys_root [[[$block findInst u_clocking.u_tap4.u_mux_sys.u_or] findITerm Y] getNet]
lassign [fcsa_tree_sinks $sys_root] registers - buffers
estimate_parasitics -placement
set mean [fcsa_mean_arrival $registers $corner]
# Nets whose driver leaves some room for the buffer and its wire are tried.
set candidates {}
foreach driver [concat [list [[$block findInst u_clocking.u_tap4.u_mux_sys.u_or] findITerm Y]] \
    [lmap buffer $buffers { $buffer findITerm Y }]] {
  if { [[$driver getInst] getName] in $::env(FCSA_FORWARDED_CLOCKS) } {
    continue
  }
  lassign [fcsa_pin_arrival [fcsa_iterm_name $driver] $corner] early late
  set arrival [expr { ($early + $late) / 2.0 }]
  if { $arrival > $mean - 150 && $arrival < $mean - 10 } {
    lappend candidates [$driver getNet]
  }
}
if { [llength $candidates] == 0 } {
  utl::error FLW 958 "leaf latency: no CLK_SYS tree net for the forwarded clocks"
}
foreach {name output} $::env(FCSA_FORWARDED_CLOCKS) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 957 "leaf latency: no forwarded clock buffer $name"
  }
  set input [$inst findITerm A]
  set best_net [$input getNet]
  set best 1e9
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach net [concat $candidates [list $best_net]] {
    fcsa_move_input $input $net
    estimate_parasitics -placement
    lassign [fcsa_pin_arrival $output $corner] early late
    set difference [expr { abs(($early + $late) / 2.0 - $mean) }]
    if { $difference < $best } {
      set best $difference
      set best_net $net
    }
  }
  fcsa_move_input $input $best_net
  $inst setDoNotTouch $kept
  puts [format "Leaf latency: %s on %s, %.1f ps from the CLK_SYS registers' mean of %.1f ps" \
    $output [$best_net getName] $best $mean]
}
