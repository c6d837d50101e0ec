source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

# MODE
# The layout steps time func with scan_en free. This round repairs the hold
# checks of the mode named here, whose clocks reach the registers by other
# paths, on the routed wires.
set ::clock_tree_built 1
read_sdc $::env(FCSA_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The timer sees the extraction only once it is read back.
set spef $::env(RESULTS_DIR)/5_2_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts [format "Hold ECO: worst hold before %.1f ps" [worst_slack -min]]

# KEPT PATHS
# Pins whose fan-in this round leaves alone, since its buffers there would
# break the other mode's setup.
set keep_name FCSA_ECO_KEEP_$::env(FCSA_ECO_MODE)
if { [info exists ::env($keep_name)] && $::env($keep_name) != "" } {
  set keep_pins [get_pins $::env($keep_name)]
  set keep_nets {}
  foreach pin [get_fanin -to $keep_pins -flat] {
    set found [get_pins -quiet [get_full_name $pin]]
    if { [llength $found] == 1 } {
      lappend keep_nets [get_full_name [get_nets -of_objects $found]]
    }
  }
  set keep_nets [lsort -unique $keep_nets]
  set_dont_touch $keep_nets
  puts [format "Hold ECO: %d nets in the fan-in of %d pins left alone" [llength $keep_nets] [llength $keep_pins]]
}

# REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin $::env(FCSA_ECO_HOLD_MARGIN_$::env(FCSA_ECO_MODE))
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1

# CHECK
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts [format "Hold ECO: worst hold after %.1f ps" [worst_slack -min]]
write_db $::env(RESULTS_DIR)/5_2_route.odb
file delete $spef
