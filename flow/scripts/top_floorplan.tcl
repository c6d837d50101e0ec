# DIE SIZE
# Ports, SRAMs and the top's own cells (flops at their scan twins' size)
# over the core less the keep-out give the starting utilization, in a 3:2
# rectangle. The die grows where the port columns, the bank rows or the
# staging column need more room than that.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set port_master [$db findMaster fcsa_port]
if { $port_master == "NULL" } {
  utl::error FLW 920 "top floorplan: no abstract of fcsa_port is loaded"
}
set port_width [expr { double([$port_master getWidth]) / $dbu }]
set port_height [expr { double([$port_master getHeight]) / $dbu }]
set bank_master [$db findMaster fakeram_256x64]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]

set port_count 0
set port_area 0.0
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $master == $port_master } {
    incr port_count
    set port_area [expr { $port_area + [master_area $master] }]
  } elseif { [$master isBlock] } {
    set sram_area [expr { $sram_area + [master_area $master] }]
  } else {
    if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour] } {
      set master [$db findMaster "SDFHx${size}_ASAP7_75t_${flavour}"]
    }
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
}

lassign $::env(FCSA_KEEPOUT_SIZE) keepout_width keepout_height
set utilization [expr { $::env(FCSA_UTILIZATION) / 100.0 }]
lassign $::env(FCSA_ASPECT) shape_x shape_y
set needed [expr { ($port_area + $sram_area + $cell_area) / $utilization
                   + $keepout_width * $keepout_height }]
set area_width [expr { sqrt($needed * $shape_x / $shape_y) }]

# Four port columns with their channels, and a margin as wide as the first
# column's on the east side.
set column_x $::env(FCSA_PORT_COLUMN_X)
set columns_width [expr { 2 * $column_x + 4 * $port_width + 3 * $::env(FCSA_PORT_CHANNEL) }]

# Port rows, the write bus bands and the two bank rows stacked to the centre.
set edge_gap $::env(FCSA_PORT_EDGE_GAP)
set stack_height [expr { 2 * ($edge_gap + $port_height + $::env(FCSA_BUS_BAND) + $bank_height)
                         + $::env(FCSA_BANK_ROW_GAP) }]

set staging_width [expr { [lindex $::env(FCSA_STAGING_X) 1] + $::env(FCSA_EAST_BAND) }]

set bounds [dict create area $area_width columns $columns_width staging $staging_width \
  stack [expr { $stack_height * $shape_x / $shape_y }]]
set bound area
dict for {name width} $bounds {
  if { $width > [dict get $bounds $bound] } {
    set bound $name
  }
}
set die_width [dict get $bounds $bound]

# The outline is frozen once set: a netlist that needs more fails here. The
# area may take the floorplan check's tolerance above the target, as the
# check allows a frozen outline.
if { [info exists ::env(FCSA_DIE_WIDTH)] && $::env(FCSA_DIE_WIDTH) != "" } {
  set frozen_utilization [expr { ($::env(FCSA_UTILIZATION) + $::env(FCSA_UTILIZATION_TOLERANCE)) / 100.0 }]
  set frozen_needed [expr { ($port_area + $sram_area + $cell_area) / $frozen_utilization
                            + $keepout_width * $keepout_height }]
  dict set bounds area [expr { sqrt($frozen_needed * $shape_x / $shape_y) }]
  set bound area
  dict for {name width} $bounds {
    if { $width > [dict get $bounds $bound] } {
      set bound $name
    }
  }
  set die_width [dict get $bounds $bound]
  if { $die_width > $::env(FCSA_DIE_WIDTH) + 0.5 } {
    utl::error FLW 947 [format "top floorplan: the %s needs a die %.1f um wide, over the frozen %.1f um" \
      $bound $die_width $::env(FCSA_DIE_WIDTH)]
  }
  set die_width $::env(FCSA_DIE_WIDTH)
  set bound frozen
}
set die_height [expr { $die_width * $shape_y / $shape_x }]

# Whole sites and rows inside the margin.
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set margin $::env(FCSA_CORE_MARGIN)
set core_width [expr { floor(($die_width - 2 * $margin) / $site_width) * $site_width }]
set core_height [expr { floor(($die_height - 2 * $margin) / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set start [expr { 100.0 * ($port_area + $sram_area + $cell_area)
                  / ($core_width * $core_height - $keepout_width * $keepout_height) }]
puts [format "Top: %d ports %.0f um2, SRAMs %.0f um2, cells %.0f um2 with scan twins" \
  $port_count $port_area $sram_area $cell_area]
set widths {}
dict for {name width} $bounds {
  lappend widths [format "%s %.1f" $name $width]
}
puts [format "Top: die %.3f x %.3f um, set by the %s (widths: %s), start %.1f%%" \
  $die_width $die_height $bound [join $widths ", "] $start]

# The floorplan check reads what set the die.
set sizing [open $::env(REPORTS_DIR)/floorplan_sizing.tcl w]
puts $sizing [list set sizing(bound) $bound]
puts $sizing [list set sizing(start_pct) [format %.2f $start]]
close $sizing
