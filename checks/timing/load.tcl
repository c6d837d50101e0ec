proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "ERROR timing: $name is not set"
  exit 1
}

proc need_file { path } {
  if { ![file readable $path] } {
    puts "ERROR timing: missing $path"
    exit 1
  }
  return $path
}

set top [setting TIMING_TOP]
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set out [setting TIMING_OUT]
file mkdir $out
set started [clock seconds]

# LIBRARIES AND NETLISTS
foreach lib [setting TIMING_LIBS] {
  read_liberty [need_file $lib]
}
foreach netlist [setting TIMING_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design $top

# PARASITICS
# The level's own SPEF first, then each block's under its instance.
read_spef [need_file [setting TIMING_SPEF]]
set blocks {}
foreach {instance spef} [setting TIMING_BLOCK_SPEFS none] {
  if { $instance eq "none" } break
  if { [llength [get_cells -quiet $instance]] != 1 } {
    puts "ERROR timing: no instance $instance in $top"
    exit 1
  }
  read_spef -path $instance [need_file $spef]
  lappend blocks $instance
}

# CONSTRAINTS
# The tree is built, so the budgets count from the mean arrival and the
# forwarded clocks exist.
set ::clock_tree_built 1
read_sdc [need_file [setting TIMING_SDC]]
set_propagated_clock [all_clocks]
