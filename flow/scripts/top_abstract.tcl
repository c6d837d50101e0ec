source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The timer sees an extraction only once it is read back from SPEF.
set corner $::env(CORNERS)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

# CONSTRAINTS
# They leave out their driving cells under writing_views, since
# write_timing_model would count the clock's driver into every arc.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING VIEW AND LEF
write_timing_model -corner $corner -library_name fcsa_top_$corner \
  $::env(FCSA_ABSTRACT_DIR)/fcsa_top_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(FCSA_ABSTRACT_DIR)/fcsa_top.lef
}
