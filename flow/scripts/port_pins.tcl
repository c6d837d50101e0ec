# PORT PINS
# PCS pins face the SerDes on the north edge. All other pins face the top's
# middle band on the south edge, with the three clocks at its centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set bottom [expr { double([$die yMin]) / $dbu }]

set north {}
set south {}
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  if { [string match pcs_* $name] } {
    lappend north $name
  } elseif { $name ni {clk_link clk_fab clk_sys} } {
    lappend south $name
  }
}

set offset -0.96
foreach clock {clk_link clk_fab clk_sys} {
  place_pin -pin_name $clock -layer $::env(IO_PLACER_V) \
    -location [list [expr { $middle + $offset }] $bottom] -force_to_die_boundary
  set offset [expr { $offset + 0.96 }]
}

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
