# TOP PINS
# emu_* and ahb_* go to the east edge, with the ends of the top's own
# chains. A pin whose net goes straight to a port, of the PCS pins and chain
# ends, sits on that port's outer die edge, in line with the port's own pin.
# Both clocks enter at the east face of the PLL keep-out. The rest goes on
# the west edge above the keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr { double([$die yMax]) / $dbu }]
set middle [expr { double([$die yMin] + [$die yMax]) / 2 / $dbu }]
lassign $::env(FCSA_KEEPOUT_SIZE) keepout_width keepout_height

set east {}
set west {}
set placed 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if { [$term getSigType] in {POWER GROUND} || $name in {clk_link scan_clk emu_clk ahb_hclk} } {
    continue
  }
  if { [string match emu_* $name] || [string match ahb_* $name] } {
    lappend east $name
    continue
  }
  set port_pin ""
  set net [$term getNet]
  if { $net != "NULL" && [regexp {^(pcs[0-7]_|scan_in|scan_out)} $name] } {
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] getMaster] == [[ord::get_db] findMaster fcsa_port] } {
        set port_pin $iterm
        break
      }
    }
  }
  if { $port_pin == "" && [regexp {^scan_(in|out)\[} $name] } {
    lappend east $name
  } elseif { $port_pin != "" } {
    set inst [$port_pin getInst]
    set x [expr { ([[$port_pin getBBox] xMin] + [[$port_pin getBBox] xMax]) / 2.0 / $dbu }]
    set y [expr { [[$inst getBBox] yMin] > [$die yMax] / 2 ? $die_top : 0.0 }]
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $y] \
      -force_to_die_boundary
    incr placed
  } else {
    lappend west $name
  }
}

# The clock pins sit on M4 tracks, since the router allows that layer's
# wires only on its grid.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::env(IO_PLACER_H)]]
set track_origin [expr { double([lindex [$grid getGridPatternY 0] 0]) / $dbu }]
set track_pitch [expr { double([lindex [$grid getGridPatternY 0] 2]) / $dbu }]
set offset -1.0
foreach clock {clk_link scan_clk} {
  set y [expr { $middle + $offset }]
  set y [expr { $track_origin + round(($y - $track_origin) / $track_pitch) * $track_pitch }]
  place_pin -pin_name $clock -layer $::env(IO_PLACER_H) \
    -location [list [expr { $keepout_width + 0.5 }] $y]
  set offset [expr { $offset + 2.0 }]
}

# The forwarded clocks leave at the middle of the east edge, nearest the
# CLK_SYS tree. Left to the pin placer, emu_clk once landed at a corner, and
# the 400 um of tree net to its buffer broke the clock slew limit.
set die_right [expr { double([$die xMax]) / $dbu }]
set offset -1.0
foreach clock {emu_clk ahb_hclk} {
  set y [expr { $middle + $offset }]
  set y [expr { $track_origin + round(($y - $track_origin) / $track_pitch) * $track_pitch }]
  place_pin -pin_name $clock -layer $::env(IO_PLACER_H) -location [list $die_right $y] \
    -force_to_die_boundary
  set offset [expr { $offset + 2.0 }]
}

set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $west -region [format "left:%.1f-%.1f" \
  [expr { $middle + $keepout_height / 2 + 5 }] [expr { $die_top - 5 }]]
puts "Top pins: $placed beside their ports, [llength $east] east, [llength $west] west"
