# The design is timed by the constraints as committed, not by the flow's
# copy of them, which has dropped whatever matched nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FCSA_ODB)

set block [ord::get_db_block]
set failures {}
file mkdir $::env(FCSA_REPORT_DIR)

# The tests of this check break a copy of the design here.
if { [info exists ::env(FCSA_CHECK_EDIT)] && $::env(FCSA_CHECK_EDIT) != "" } {
  source $::env(FCSA_CHECK_EDIT)
}

# CONSTRAINTS THAT MATCH NOTHING
# The queries record every empty answer while the constraints are read.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::original_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::original_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::original_$query ::$query
}
foreach miss $::unmatched {
  lappend failures "constraint matches nothing: $miss"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(FCSA_REPORT_DIR)/[file rootname $::env(FCSA_ODB)].setup
file delete $setup_report
check_setup -verbose -unconstrained_endpoints > $setup_report
set channel [open $setup_report]
set text [read $channel]
close $channel
if { [regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> verb count] } {
  lappend failures "$count unconstrained endpoints, listed in $setup_report"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if { [info exists ::env(FCSA_LEGAL)] && $::env(FCSA_LEGAL) } {
  if { [catch { check_placement -verbose } message] } {
    lappend failures "placement is not legal: $message"
  }
}

# FLAVOURS
# Repair swaps flavours too, so the SLVT share is held again after it.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![string match TAPCELL* $name] } {
    incr cells
    if { $flavour == "SL" } {
      incr slvt
    }
  }
}
set slvt_pct [expr { 100.0 * $slvt / max($cells, 1) }]
if { $slvt_pct > $::env(FCSA_SLVT_MAX_PCT) } {
  lappend failures [format "SLVT is %.1f%% of the cells, over %s%%" $slvt_pct $::env(FCSA_SLVT_MAX_PCT)]
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  lappend failures "$open_pins supply pins are on no net"
}
# Cells reach the rails only once they sit in rows, so the grid is traced
# after legalization.
if { [info exists ::env(FCSA_LEGAL)] && $::env(FCSA_LEGAL) } {
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      lappend failures "supply $net does not reach every cell: $message"
    }
  }
}

set report [open $::env(FCSA_REPORT_DIR)/[file rootname $::env(FCSA_ODB)].checks w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "[llength $failures] failures"
close $report
if { [llength $failures] > 0 } {
  utl::error FLW 910 "[llength $failures] place checks failed"
}
puts [format "Place checks passed: constraints, endpoints, %d macros, SLVT %.1f%%, supplies" \
  [llength $macros] $slvt_pct]
