# CORE SIZE FROM THE NETLIST
# Flops are counted at the size of their scan twin, since they are swapped
# right after the floorplan and the starting utilization must hold then.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour] } {
    set master [$db findMaster "SDFHx${size}_ASAP7_75t_${flavour}"]
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set utilization [expr { $::env(FCSA_UTILIZATION) / 100.0 }]
lassign $::env(FCSA_ASPECT) shape_x shape_y
set core_area [expr { $cell_area / $utilization }]
set core_height [expr { sqrt($core_area * $shape_y / $shape_x) }]
set core_width [expr { $core_area / $core_height }]

# The outline is frozen once set, and later netlists are placed in it.
if { [info exists ::env(FCSA_CORE_SIZE)] && $::env(FCSA_CORE_SIZE) != "" } {
  lassign $::env(FCSA_CORE_SIZE) core_width core_height
}

# Snap to whole sites and rows, rounding up so utilization stays at or under
# the target.
set site NULL
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]

set margin $::env(FCSA_CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set sizing [open $::env(REPORTS_DIR)/floorplan_sizing.tcl w]
puts $sizing [list set sizing(bound) area]
close $sizing

puts [format "Port cells %.1f um2 with scan twins, core %.3f x %.3f um, die %.3f x %.3f um, start %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr { 100.0 * $cell_area / ($core_width * $core_height) }]]
