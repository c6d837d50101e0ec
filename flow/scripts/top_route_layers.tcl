# CLOCK TRUNK AND BRANCH LAYERS
# The trunks keep to M6 and M7, whose wires have about 60% of M4's and M5's
# resistance, at the trunk rule's double width. The column branches end on
# the ports' M5 clock pins.
set block [ord::get_db_block]
set trunks {}
set branches {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [string match *_trunk_* $name] } {
    lappend trunks $name
  } elseif { [regexp {^u_tap[0-3]_(link|fab|sys)_branch} $name] } {
    lappend branches $name
  }
}
if { [llength $trunks] == 0 || [llength $branches] != 12 } {
  utl::error FLW 959 "route layers: [llength $trunks] trunk nets and [llength $branches] branch nets found"
}
set_net_routing -layers M6-M7 [get_nets $trunks]
set_net_routing -layers M5-M7 [get_nets $branches]
puts "Route layers: [llength $trunks] trunk nets on M6-M7, [llength $branches] branch nets on M5-M7"
