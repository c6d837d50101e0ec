# The second pool bank is moved onto the first.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend banks $inst
  }
}
set moved [lindex $banks 1]
lassign [[lindex $banks 0] getOrigin] x y
$moved setPlacementStatus PLACED
$moved setOrigin [expr { $x + 2000 }] $y
$moved setPlacementStatus FIRM
puts "test edit: [$moved getName] moved onto [[lindex $banks 0] getName]"
