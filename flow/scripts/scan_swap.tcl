# SCAN FLOP SWAP
# scan_replace crashes on this platform, so each DFFHQNx* becomes its
# SDFHx* twin by hand. SE joins scan_en. SI takes the flop's own QN until
# the chains are stitched, so no input floats and no new net fans out.
# Instances that match FCSA_SCAN_EXCLUDE (clock generators, reset
# synchronizers) stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]

set enable_term [$block findBTerm scan_en]
if { $enable_term == "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_term getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_term connect $enable_net
}

set swapped 0
set excluded {}
foreach pattern $::env(FCSA_SCAN_EXCLUDE) {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      dict set excluded [$inst getName] 1
    }
  }
}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> size flavour] } {
    continue
  }
  if { [dict exists $excluded [$inst getName]] } {
    continue
  }
  set twin [$db findMaster "SDFHx${size}_ASAP7_75t_${flavour}"]
  if { $twin == "NULL" } {
    utl::error FLW 902 "scan swap: no scan twin for $name"
  }
  # The twin has two more pins, so swapMaster refuses it. The flop is made
  # again under its own name, which the equivalence proof pairs by.
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable_net
  set output_net [dict get $nets QN]
  if { $output_net == "NULL" } {
    set output_net $enable_net
  }
  [$inst findITerm SI] connect $output_net
  incr swapped
}

set plain 0
set kept 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    if { [dict exists $excluded [$inst getName]] } {
      incr kept
    } else {
      puts "Scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
      incr plain
    }
  }
}
puts "Scan swap: $swapped flops swapped, $kept left unscanned by FCSA_SCAN_EXCLUDE"
if { $plain > 0 } {
  utl::error FLW 904 "scan swap: $plain flops outside FCSA_SCAN_EXCLUDE have no scan twin"
}
