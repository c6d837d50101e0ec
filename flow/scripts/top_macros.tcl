# MACRO PLACEMENT
# Instances are found by their cell and taken in name order, so port N,
# bank B of group G and the context table of port N fall in the order that
# the RTL numbers them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr { double([$die dy]) / $dbu }]
set middle [expr { double([$die yMin] + [$die yMax]) / 2 / $dbu }]

proc instances_of { cell } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $cell } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of { cell } {
  set master [[ord::get_db] findMaster $cell]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

proc place_at { name x y orient } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "Macro %-48s %8.3f %8.3f %s" $name $x $y $orient]
}

# PORTS
# Ports 0 to 3 face the north edge, ports 4 to 7 are mirrored to face the
# south edge, in four columns with equal channels.
set ports [instances_of fcsa_port]
if { [llength $ports] != 8 } {
  utl::error FLW 930 "top macros: [llength $ports] fcsa_port instances, 8 expected"
}
lassign [size_of fcsa_port] port_width port_height
set gap $::env(FCSA_PORT_EDGE_GAP)
for { set n 0 } { $n < 8 } { incr n } {
  set column [expr { $n % 4 }]
  set x [expr { $::env(FCSA_PORT_COLUMN_X) + $column * ($port_width + $::env(FCSA_PORT_CHANNEL)) }]
  if { $n < 4 } {
    place_at [lindex $ports $n] $x [expr { $die_height - $gap - $port_height }] R0
  } else {
    place_at [lindex $ports $n] $x $gap MX
  }
}

# POOL BANKS
# Group 0 lies above the centre line and group 1 below it. Each bank keeps a
# channel on its pin side (west) for its crossbar mux.
set banks [instances_of fakeram_256x64]
set expected $::env(FCSA_NUM_BANKS)
if { [llength $banks] != $expected } {
  utl::error FLW 931 "top macros: [llength $banks] pool banks, NUM_BANKS is $expected"
}
lassign [size_of fakeram_256x64] bank_width bank_height
set channel $::env(FCSA_BANK_CHANNEL)
set per_group [expr { $expected / 2 }]
set row_end [expr { $::env(FCSA_BANK_X) + $per_group * ($channel + $bank_width) }]
if { $row_end > [lindex $::env(FCSA_STAGING_X) 0] } {
  utl::error FLW 932 [format "top macros: a row of %d banks ends at x %.1f, inside the staging column" \
    $per_group $row_end]
}
set group_y [list [expr { $middle + $::env(FCSA_BANK_ROW_GAP) / 2.0 }] \
                  [expr { $middle - $::env(FCSA_BANK_ROW_GAP) / 2.0 - $bank_height }]]
for { set k 0 } { $k < $expected } { incr k } {
  set group [expr { $k / $per_group }]
  set bank [expr { $k % $per_group }]
  set x [expr { $::env(FCSA_BANK_X) + $bank * ($channel + $bank_width) + $channel }]
  place_at [lindex $banks $k] $x [lindex $group_y $group] R0
}

# STAGING COLUMN
# Link-list memories of group 0 and 1 in line with their bank rows, and the
# context tables three, two and three high beside them, ports 0 to 7 from
# the north.
set links [instances_of fakeram7_256x32]
set tables [instances_of fakeregfile_64x64]
if { [llength $links] != 2 || [llength $tables] != 8 } {
  utl::error FLW 933 "top macros: [llength $links] link-list memories and [llength $tables] context tables, 2 and 8 expected"
}
lassign [size_of fakeram7_256x32] link_width link_height
lassign [size_of fakeregfile_64x64] table_width table_height
set slot [expr { $channel + $table_width }]
set staging_x [lindex $::env(FCSA_STAGING_X) 0]
place_at [lindex $links 0] [expr { $staging_x + $channel }] [lindex $group_y 0] R0
place_at [lindex $links 1] [expr { $staging_x + $channel }] [lindex $group_y 1] R0

set top_row [expr { [lindex $group_y 0] + $bank_height - $table_height }]
set table_rows [list $top_row $top_row $top_row \
  [expr { $middle - $table_height / 2 }] [expr { $middle - $table_height / 2 }] \
  [lindex $group_y 1] [lindex $group_y 1] [lindex $group_y 1]]
set table_slots {1 2 3 1 2 1 2 3}
for { set n 0 } { $n < 8 } { incr n } {
  set x [expr { $staging_x + [lindex $table_slots $n] * $slot + $channel }]
  place_at [lindex $tables $n] $x [lindex $table_rows $n] R0
}
set staging_end [expr { $staging_x + 4 * $slot }]
if { $staging_end > [lindex $::env(FCSA_STAGING_X) 1] } {
  utl::error FLW 934 [format "top macros: the staging column ends at x %.1f" $staging_end]
}
