source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.63
set limit_pct 0.5
set out $::env(FCSA_REPORT_DIR)
file mkdir $out

# ACTIVITY
# No workload dump exists yet. Every net toggles 0.2 times a CLK_LINK cycle,
# twice the default, and clocks pay for no tree, so the figure is an estimate.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
report_power -corner slow > $out/port_power.txt

# SOURCES
# The top feeds each M5 strap from its M8 straps, 1.6 um wide at the pitch
# of the top's grid, so every M5 strap gets a source of that size as often.
set pitch $::env(FCSA_M8_PITCH)
set width 1.6
foreach net {VDD VSS} {
  set sources [open $out/port_ir_$net.vsrc w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M5" } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y1 [expr { double([$box yMin]) / $dbu }]
      set y2 [expr { double([$box yMax]) / $dbu }]
      for { set y [expr { $y1 + $pitch / 2 }] } { $y < $y2 } { set y [expr { $y + $pitch }] } {
        puts $sources [format "%.3f,%.3f,%.1f,%s" $x $y $width [expr { $net == "VDD" ? $supply : 0.0 }]]
      }
    }
  }
  close $sources
}

# DROP PER RAIL
set summary [open $out/port_ir.summary w]
set worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net == "VDD" ? $supply : 0.0 }]
  analyze_power_grid -net $net -corner slow -vsrc $out/port_ir_$net.vsrc \
    -voltage_file $out/port_ir_$net.csv
  set channel [open $out/port_ir_$net.csv]
  set drop 0.0
  set pins 0
  foreach line [lrange [split [read $channel] \n] 1 end] {
    set fields [split $line ,]
    if { [llength $fields] < 3 } {
      continue
    }
    set voltage [lindex $fields end]
    set drop [expr { max($drop, $net == "VDD" ? $supply - $voltage : $voltage) }]
    incr pins
  }
  close $channel
  if { $pins == 0 } {
    utl::error FLW 950 "port IR: no pin voltages of $net in $out/port_ir_$net.csv"
  }
  set pct [expr { 100.0 * $drop / $supply }]
  set worst [expr { max($worst, $pct) }]
  puts $summary [format "%s worst_drop_mV %.3f pct %.3f pins %d" $net [expr { 1000 * $drop }] $pct $pins]
}
puts $summary [format "limit_pct %.1f" $limit_pct]
close $summary
if { $worst > $limit_pct } {
  utl::error FLW 951 [format "port IR: %.3f%% drop, over the %.1f%% that a port may take" $worst $limit_pct]
}
puts [format "Port IR: worst drop %.3f%% of %.2f V, limit %.1f%%" $worst $supply $limit_pct]
