source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints leave out their driving cells under writing_views, since
# write_timing_model would count the clock's driver into every arc.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The timer sees extracted wires only once they are read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FCSA_ABSTRACT_DIR)/fcsa_port_$::env(CORNERS).spef
read_spef $::env(FCSA_ABSTRACT_DIR)/fcsa_port_$::env(CORNERS).spef

# TIMING VIEW AND LEF
# One corner is loaded per session, so the view of each is its own.
set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name fcsa_port_$corner \
  $::env(FCSA_ABSTRACT_DIR)/fcsa_port_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(FCSA_ABSTRACT_DIR)/fcsa_port.lef
}

# CLOCK LATENCY
# The mean arrival from each clock pin to its registers, which the top's
# leaves are built to, and the latest late arrival.
source $::env(FCSA_ROOT)/flow/scripts/clock_latency.tcl
set block [ord::get_db_block]
set latency [open $::env(FCSA_ABSTRACT_DIR)/fcsa_port_$corner.latency w]
puts $latency "# clock pin, registers, mean arrival (ps), latest late arrival (ps); corner $corner"
foreach clock {clk_link clk_fab clk_sys} {
  lassign [fcsa_tree_sinks [$block findNet $clock]] registers
  puts $latency [format "%s %d %.1f %.1f" $clock [llength $registers] \
    [fcsa_mean_arrival $registers $corner] [fcsa_latest_arrival $registers $corner]]
}
close $latency
