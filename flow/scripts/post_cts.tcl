# BUDGETS FROM THE TREE
# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FCSA_STAGE_SDC)
estimate_parasitics -placement

# LEVEL'S OWN TREE WORK
if { [info exists ::env(FCSA_POST_TREE_TCL)] } {
  source $::env(FCSA_POST_TREE_TCL)
  read_sdc $::env(FCSA_STAGE_SDC)
  estimate_parasitics -placement
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
