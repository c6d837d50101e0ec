source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FCSA_ODB) $::env(FCSA_SDC)
set timing [expr { ![info exists ::env(FCSA_TIMING)] || $::env(FCSA_TIMING) }]
set parasitics [expr { [info exists ::env(FCSA_PARASITICS)] ? $::env(FCSA_PARASITICS) : "placement" }]
if { $timing && $parasitics == "extracted" } {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FCSA_REPORT_DIR)/$::env(FCSA_STEM).spef
  read_spef $::env(FCSA_REPORT_DIR)/$::env(FCSA_STEM).spef
} elseif { $timing && $parasitics == "global_routing" } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif { $timing } {
  estimate_parasitics -placement
}

set out $::env(FCSA_REPORT_DIR)
file mkdir $out
set stem $::env(FCSA_STEM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DEF AND NETLIST
write_def $out/$stem.def
write_verilog $out/$stem.v

# SETTINGS THAT THE FLOORPLAN CHECK HOLDS
set settings [open $out/$stem.settings w]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V PLACE_DENSITY
              FCSA_UTILIZATION FCSA_KEEPOUT_SIZE FCSA_SCAN_EXCLUDE DONT_USE_CELLS} {
  if { [info exists ::env($name)] } {
    puts $settings [list set setting($name) $::env($name)]
  }
}
close $settings
if { [file exists $::env(REPORTS_DIR)/floorplan_sizing.tcl] } {
  file copy -force $::env(REPORTS_DIR)/floorplan_sizing.tcl $out/$stem.sizing
}

set summary [open $out/$stem.summary w]

# SETUP PER CLOCK
puts $summary [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [expr { $timing ? [get_clocks *] : {} }] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -corner slow -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set wns ""
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $wns == "" } { set wns $slack }
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
  }
  if { $wns == "" } { set wns "none" } else { set wns [format %.1f $wns] }
  puts $summary [format "%-10s %10s %12.1f %10d" $name $wns $tns $failing]
}

# HOLD, WHOLE DESIGN
if { $timing } {
  puts $summary [format "hold_wns_ps_fast %.1f" [worst_slack -min -corner fast]]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked [expr { $blocked + double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
}
set std_area 0.0
set macro_area 0.0
set counts [dict create R 0 L 0 SL 0 other 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] == "CORE_SPACER" || [string match FILLER* [$master getName]] } {
    continue
  }
  set std_area [expr { $std_area + $area }]
  if { [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
puts $summary [format "core_um2 %.1f" $core_area]
puts $summary [format "blocked_um2 %.1f" $blocked]
puts $summary [format "std_cell_um2 %.1f" $std_area]
puts $summary [format "macro_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" \
  [expr { 100.0 * ($std_area + $macro_area) / ($core_area - $blocked) }]]
puts $summary "cells $cells"
foreach flavour {R L SL} {
  puts $summary [format "cells_%s %d %.1f%%" $flavour [dict get $counts $flavour] \
    [expr { 100.0 * [dict get $counts $flavour] / max($cells, 1) }]]
}
close $summary

if { $timing } {
  report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $out/$stem.paths
  report_checks -corner fast -path_delay min -group_path_count 3 >> $out/$stem.paths
}
