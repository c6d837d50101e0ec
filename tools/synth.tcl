proc env_list { name } {
  if { [info exists ::env($name)] } { return $::env($name) }
  return {}
}

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first Liberty file sets the units, so the standard cells go first and
# the SRAM views, which are in ns and pF, go last.
foreach lib [env_list SYNTH_LIBS] { read_liberty $lib }
foreach lib [env_list SYNTH_MACRO_LIBS] { read_liberty $lib }
foreach lef [env_list SYNTH_LEFS] { read_lef $lef }

# CELL CHOICE
set_dont_use [env_list SYNTH_DONT_USE]
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers stay one to one with the RTL and hold their own polarity, so the
# sign-off register check and the equivalence proof can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
foreach box [env_list SYNTH_BLACKBOXES] { read_rtl -blackbox $box }
read_rtl -top $::env(SYNTH_TOP) {*}[env_list SYNTH_SOURCES]
# The constraints source the sign-off helper from its own folder.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

set effort medium
if { [info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) != "" } {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages

# RESULTS
write_netlist $out/synth.v
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 5 > $out/paths.txt
report_wns > $out/wns.txt
report_tns >> $out/wns.txt
