source [file join [file dirname [info script]] load.tcl]

proc write_lines { path lines } {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc pin_name { pin } {
  if { $pin eq "" || $pin eq "NULL" } {
    return -
  }
  return [get_full_name $pin]
}

proc clock_name { clock } {
  if { $clock eq "" || $clock eq "NULL" } {
    return -
  }
  return [get_name $clock]
}

# Early and late arrival of each rising clock edge at a pin, as
# {CLOCK EARLY LATE ...}. The router's report_arrival gives them by clock
# and edge. sta sends that report past with_output_to_variable, so there the
# pin's own rising arrivals stand for each clock, which holds for a tree of
# buffers and gates without inverters. sta takes a port by its name only.
proc rising_arrivals { pin } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found {}
  foreach line [split $text \n] {
    if { [regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late] } {
      lappend found $clock $early $late
    }
  }
  if { [llength $found] || [string trim $text] ne "" } {
    return $found
  }
  # A clock pin of the level stays without arrivals here, and counts as 0.
  if { [llength [get_pins -quiet $pin]] == 0 } {
    return {}
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    return {}
  }
  foreach clock [get_property $pin clocks] {
    lappend found [get_name $clock] [format %.3f $early] [format %.3f $late]
  }
  return $found
}

proc path_rows { paths check } {
  set rows {}
  foreach path $paths {
    set start [pin_name [get_property $path startpoint]]
    set end_pin [get_property $path endpoint]
    set end [pin_name $end_pin]
    set ::endpoint_pins($end) $end_pin
    set clock_pin [pin_name [get_property $path endpoint_clock_pin]]
    if { [file dirname $clock_pin] ne [file dirname $end] } {
      set clock_pin -
    }
    lappend rows [join [list $check $start $end $clock_pin \
      [clock_name [get_property $path startpoint_clock]] \
      [clock_name [get_property $path endpoint_clock]] \
      [get_property $path slack]] \t]
  }
  return $rows
}

# The block instance that holds a pin, or top.
proc region { label } {
  set first [lindex [split $label /] 0]
  if { $first in $::blocks } {
    return $first
  }
  return top
}

set deep 1000000
set summary {}

# PARASITICS CHECK
# Drivers whose net loads nothing (unused adder outputs) have no SPEF entry
# and are left out of the count. A driver that can't be found by its name
# counts as unannotated.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  if { ![regexp {^\s+(\S+)$} $line -> label] } continue
  set pin [get_pins -quiet $label]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $label]
  }
  if { [llength $pin] != 1 } {
    lappend unannotated $label
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
    lappend unannotated $label
  }
}
write_lines $out/unannotated.txt $unannotated
lappend summary "unannotated\t[llength $unannotated]"

# SLACK
# Worst setup and hold over the whole design, then the paths that enter or
# leave a block.
foreach {check delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $worst] == 0 } {
    puts "ERROR timing: no $check path"
    exit 1
  }
  lappend summary "worst_$check\t[get_property [lindex $worst 0] slack]"
  lappend summary "worst_${check}_path\t[lindex [path_rows [lrange $worst 0 0] $check] 0]"
}

set boundary_pins {}
foreach instance $blocks {
  set boundary_pins [concat $boundary_pins [get_pins $instance/*]]
}
set rows {}
if { [llength $boundary_pins] } {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $boundary_pins \
      -group_path_count $deep -endpoint_path_count 1 -sort_by_slack]
    set rows [concat $rows [path_rows $paths $check]]
  }
  with_output_to_variable text {
    report_checks -path_delay max -through $boundary_pins -group_path_count 10 -endpoint_path_count 1
    report_checks -path_delay min -through $boundary_pins -group_path_count 10 -endpoint_path_count 1
  }
  write_lines $out/boundary.rpt [list $text]
}
write_lines $out/boundary.tsv $rows
lappend summary "blocks\t[llength $blocks]"
lappend summary "boundary_paths\t[llength $rows]"

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5
  report_checks -path_delay min -group_path_count 5
}
write_lines $out/worst.rpt [list $text]

# CLOCK TREE
# Walk each clock from its pin down to the registers, through hierarchy,
# buffers, gates and muxes. Every pin is written with the pin that feeds it
# and its rising arrivals, which is what the skew and crossing checks need.
if { [setting TIMING_CLOCK_TREE 0] } {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  # Macro clock pins are leaves of the tree but no registers of the skew.
  set macros {}
  foreach pattern [setting TIMING_MACROS none] {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *] {
      dict set macros [get_full_name $cell] 1
    }
  }
  set tree_cells [setting TIMING_TREE_CELLS]

  set tree {}
  set sink_arrivals {}
  set seen {}
  set queue {}
  foreach name [setting TIMING_CLOCK_PORTS] {
    set port [get_ports $name]
    set label [get_full_name $port]
    lappend tree [join [concat [list root $label -] [rising_arrivals $label]] \t]
    dict set seen $label 1
    lappend queue [list $label [get_nets $name]]
  }

  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item driver net
    set nets [list $net]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach pin [get_pins -of_objects $net] {
        set label [get_full_name $pin]
        if { [dict exists $seen $label] } continue
        dict set seen $label 1
        if { [get_property $pin is_hierarchical] } {
          set inner [get_nets -quiet $label]
          if { [llength $inner] } {
            lappend nets $inner
          }
          continue
        }
        if { [get_property $pin direction] ne "input" } continue
        set arrivals [rising_arrivals $pin]
        if { [llength $arrivals] == 0 } continue
        set cell [get_cells -of_objects $pin]
        if { [dict exists $macros [get_full_name $cell]] } {
          lappend tree [join [concat [list macro $label $driver] $arrivals] \t]
          continue
        }
        if { [dict exists $sinks $label] } {
          dict set sink_arrivals $label $arrivals
          lappend tree [join [concat [list register $label $driver] $arrivals] \t]
          continue
        }

        # The walk goes on only through buffers, inverters, gates and muxes.
        set reference [get_property $cell ref_name]
        if { ![tcl::mathop::+ 0 {*}[lmap pattern $tree_cells { string match $pattern $reference }]] } {
          lappend tree [join [concat [list other $label $driver] $arrivals] \t]
          continue
        }
        lappend tree [join [concat [list node $label $driver] $arrivals] \t]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_label [get_full_name $output]
          if { [dict exists $seen $output_label] } continue
          set output_arrivals [rising_arrivals $output]
          if { [llength $output_arrivals] == 0 } continue
          dict set seen $output_label 1
          lappend tree [join [concat [list node $output_label $label] $output_arrivals] \t]
          set output_net [get_nets -quiet -of_objects $output]
          if { [llength $output_net] } {
            lappend queue [list $output_label $output_net]
          }
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        set label [get_full_name $port]
        if { [dict exists $seen $label] || [get_property $port direction] ne "output" } continue
        dict set seen $label 1
        lappend tree [join [concat [list port $label $driver] [rising_arrivals $label]] \t]
      }
    }
  }
  write_lines $out/tree.tsv $tree
  lappend summary "tree_pins\t[llength $tree]"

  # CROSSINGS
  # The worst setup and hold path into every endpoint, for each pair of
  # functional clocks, and every launching register behind each such
  # endpoint.
  set functional [get_clocks -quiet [setting TIMING_FUNCTIONAL_CLOCKS]]
  set rows {}
  foreach launch $functional {
    foreach capture $functional {
      if { $launch eq $capture } continue
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -from $launch -to $capture \
          -group_path_count $deep -endpoint_path_count 1 -sort_by_slack]
        set rows [concat $rows [path_rows $paths $check]]
      }
    }
  }
  write_lines $out/crossings.tsv $rows
  lappend summary "crossing_paths\t[llength $rows]"

  # LEVEL TRANSFERS
  # Paths in one clock that pass a block's pins, for the hand-off's crossing
  # report. They are not read by the checks.
  set rows {}
  if { [llength $boundary_pins] } {
    foreach clock $functional {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -from $clock -to $clock -through $boundary_pins \
          -group_path_count $deep -endpoint_path_count 1 -sort_by_slack]
        set rows [concat $rows [path_rows $paths $check]]
      }
    }
  }
  write_lines $out/level_transfers.tsv $rows
  lappend summary "level_transfer_paths\t[llength $rows]"

  # Launching registers behind each endpoint of a crossing or of a block's
  # boundary. Only the earliest and the latest launcher of each clock and
  # region is kept, since the arrival difference is worst at one of them.
  set endpoints {}
  foreach file [list $out/crossings.tsv $out/boundary.tsv] {
    set handle [open $file]
    foreach line [split [read -nonewline $handle] \n] {
      lassign [split $line \t] check start end clock_pin launch capture slack
      if { $clock_pin ne "-" } {
        dict set endpoints $end [list $clock_pin $capture]
      }
    }
    close $handle
  }

  set rows {}
  dict for {end info} $endpoints {
    lassign $info clock_pin capture
    set capture_region [region $clock_pin]
    set extremes {}
    foreach start [get_fanin -to $::endpoint_pins($end) -startpoints_only -flat] {
      set label [get_full_name $start]
      if { ![dict exists $sink_arrivals $label] } continue
      set start_region [region $label]
      foreach {launch early late} [dict get $sink_arrivals $label] {
        if { $launch eq $capture && $start_region eq $capture_region } continue
        set key [list $launch $start_region]
        if { ![dict exists $extremes $key] } {
          dict set extremes $key [list $early $label $late $label]
          continue
        }
        lassign [dict get $extremes $key] low low_pin high high_pin
        if { $early < $low } {
          set low $early
          set low_pin $label
        }
        if { $late > $high } {
          set high $late
          set high_pin $label
        }
        dict set extremes $key [list $low $low_pin $high $high_pin]
      }
    }
    dict for {key found} $extremes {
      lassign $key launch start_region
      lassign $found low low_pin high high_pin
      lappend rows [join [list $end $clock_pin $capture $launch $low_pin] \t]
      if { $high_pin ne $low_pin } {
        lappend rows [join [list $end $clock_pin $capture $launch $high_pin] \t]
      }
    }
  }
  write_lines $out/launchers.tsv $rows
  lappend summary "crossing_endpoints\t[dict size $endpoints]"
  lappend summary "launcher_rows\t[llength $rows]"
}

lappend summary "elapsed_s\t[expr { [clock seconds] - $started }]"
write_lines $out/summary.tsv $summary
write_lines $out/complete [list "$mode $corner"]
