proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "ERROR constraints: $name is not set"
  exit 1
}

proc need_file { path } {
  if { ![file readable $path] } {
    puts "ERROR constraints: missing $path"
    exit 1
  }
  return $path
}

proc write_lines { path lines } {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

set top [setting TIMING_TOP]
set out [setting TIMING_OUT]
file mkdir $out

# DESIGN
# One level alone, its blocks and macros by their Liberty views.
foreach lib [setting TIMING_LIBS] {
  read_liberty [need_file $lib]
}
foreach netlist [setting TIMING_NETLISTS] {
  read_verilog [need_file $netlist]
}
link_design $top
set spef [setting TIMING_SPEF none]
if { $spef ne "none" } {
  read_spef [need_file $spef]
}

# CONSTRAINTS
# Every message between the two marks belongs to the constraints.
set ::clock_tree_built 1
puts "BEGIN read_sdc"
if { [catch { read_sdc [need_file [setting TIMING_SDC]] } message] } {
  puts "ERROR constraints: $message"
  puts "END read_sdc"
  exit 1
}
puts "END read_sdc"
set_propagated_clock [all_clocks]

set summary {}
foreach {check delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $worst] == 0 } {
    puts "ERROR constraints: no $check path"
    exit 1
  }
  lappend summary "worst_$check\t[get_property [lindex $worst 0] slack]"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $text \n] {
  if { [string trim $line] ne "" } {
    lappend unconstrained [string trim $line]
  }
}
write_lines $out/unconstrained.txt $unconstrained
lappend summary "unconstrained_lines\t[llength $unconstrained]"

# REGISTER LATENCY
# The mean of early and late arrival of the rising edge at each register of
# the clocks that the budgets count from, as the sign-off helper measures it.
# Its own mean and choice of register are written beside them, so that the
# hand-off generator can pick one register for every corner and be checked.
set rows {}
set means {}
foreach name [setting TIMING_REFERENCE_CLOCKS none] {
  if { $name eq "none" } break
  set clock [get_clocks $name]
  set rise [lindex [$clock waveform] 0]
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] } continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set drives_clock 1
      }
    }
    if { $drives_clock } continue
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if { ![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late] } continue
    lappend rows [join [list $name [get_full_name $pin] [expr { ($early + $late) / 2 - $rise }]] \t]
    incr count
  }
  set chosen [lindex [at_mean_arrival $name] 3]
  lappend means [join [list $name $count [mean_clock_arrival $name] [get_full_name $chosen]] \t]
}
write_lines $out/latency.tsv $rows
write_lines $out/means.tsv $means

write_lines $out/summary.tsv $summary
write_lines $out/complete [list [setting TIMING_CORNER]]
