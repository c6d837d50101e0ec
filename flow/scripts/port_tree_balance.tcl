# PORT TREES TO ONE LATENCY
# Every transfer between the port's clocks is timed at its real ratio, so the
# three trees are built to one latency. Each clock pin first gets a buffer of
# one cell at the pin, so that the top sees the same load on all three pins
# and its branches bring the clocks to them together. The CLK_FAB tree, with
# eleven times the sinks of the CLK_LINK tree, is the deepest, and the
# CLK_LINK and CLK_SYS trees are padded at their roots until their mean
# register arrival comes within half a buffer of CLK_FAB's at the slow
# corner. The estimate here reads the large CLK_FAB tree later, against the
# routed trees, than the small ones, so the aim is taken that much earlier
# (FCSA_TREE_PAD_OFFSET).
source $::env(FCSA_ROOT)/flow/scripts/clock_latency.tcl

set block [ord::get_db_block]
set corner slow
set buffer_cell $::env(FCSA_TREE_PAD_CELL)
set tolerance $::env(FCSA_TREE_PAD_TOLERANCE)

# A point in the first row above a pin.
proc pin_location { name } {
  set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [expr { [ord::dbu_to_microns [$core yMin]] + 0.3 }]
  return [list $x $y]
}

# ENTRY BUFFERS
foreach clock [concat [list $::env(FCSA_TREE_REFERENCE)] $::env(FCSA_TREE_PADDED)] {
  set buffer [fcsa_buffer_root [$block findNet $clock] $::env(FCSA_TREE_ENTRY_CELL) ${clock}_entry [pin_location $clock]]
  $buffer setDoNotTouch 1
}

estimate_parasitics -placement
lassign [fcsa_tree_sinks [$block findNet $::env(FCSA_TREE_REFERENCE)]] reference
set reference_mean [fcsa_mean_arrival $reference $corner]
set target [expr { $reference_mean - $::env(FCSA_TREE_PAD_OFFSET) }]
puts [format "Tree balance: %s registers at %.1f ps, aim %.1f ps" $::env(FCSA_TREE_REFERENCE) $reference_mean $target]

# PADDING
# Each pad goes in behind the entry buffer, beside the tree's root, so that
# it drives only the root and adds a short step.
foreach clock $::env(FCSA_TREE_PADDED) {
  set entry [fcsa_new_buffer [$block findNet $clock] ${clock}_entry]
  set net [[$entry findITerm Y] getNet]
  set root_location {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
      set root_location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  set previous ""
  for { set added 0 } { $added < 8 } { incr added } {
    estimate_parasitics -placement
    lassign [fcsa_tree_sinks [$block findNet $clock]] registers
    set mean [fcsa_mean_arrival $registers $corner]
    puts [format "Tree balance: %s registers at %.1f ps, %d buffers added" $clock $mean $added]
    # A pad that leaves the mean farther from the aim than before comes out
    # again.
    if { $previous != "" && abs($mean - $target) > abs($previous - $target) } {
      fcsa_remove_buffer $buffer
      puts "Tree balance: $clock, the last pad taken out again"
      break
    }
    if { $mean >= $target - $tolerance } {
      break
    }
    set previous $mean
    set buffer [fcsa_buffer_root $net $buffer_cell ${clock}_pad$added $root_location]
    $buffer setDoNotTouch 1
  }
}
detailed_placement
