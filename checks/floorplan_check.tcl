set failures {}
set passes 0

proc fail { text } {
  lappend ::failures $text
  puts "FAIL $text"
}

proc pass { text } {
  incr ::passes
  puts "PASS $text"
}

proc hold { condition text } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $text
  } else {
    fail $text
  }
}

proc finish {} {
  puts "floorplan check: $::passes passed, [llength $::failures] failed"
  if { $::passes == 0 && [llength $::failures] == 0 } {
    puts "FAIL nothing was checked"
    exit 1
  }
  exit [expr { [llength $::failures] > 0 }]
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc area_um2 { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

proc is_tap { master } {
  return [expr { [$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] }]
}

proc near { a b } {
  return [expr { abs($a - $b) <= 0.5 }]
}

# TARGETS
# Utilization in percent at the start, with the tolerance that snapping to
# rows and sites leaves.
set targets(port,utilization) 58.0
set targets(top,utilization) 54.0
set targets(tolerance) 1.5
set targets(port,max_layer) M5
set targets(top,max_layer) M7
set targets(port,supply_layer) M5
set targets(top,supply_layer) M9
set targets(port,grid_layers) {M1 M2 M4 M5}
set targets(top,grid_layers) {M1 M2 M5 M8 M9}
set targets(port_channel) 12.0
set targets(ports) 8

# INPUTS
# Part start reads the floorplan (starting utilization), part placed the
# placed design. A missing or unreadable input fails like a missed target.
foreach name {FCSA_LEVEL FCSA_PART FCSA_DEF FCSA_LEFS FCSA_SETTINGS} {
  if { ![info exists ::env($name)] } {
    fail "input: $name is not set"
    finish
  }
}
set level $::env(FCSA_LEVEL)
set part $::env(FCSA_PART)
if { $level ni {port top} || $part ni {start placed} } {
  fail "input: level '$level' or part '$part' is not known"
  finish
}
foreach file [concat $::env(FCSA_LEFS) $::env(FCSA_DEF) $::env(FCSA_SETTINGS)] {
  if { ![file readable $file] } {
    fail "input: $file cannot be read"
  }
}
if { [llength $failures] > 0 } {
  finish
}

foreach file $::env(FCSA_SETTINGS) {
  if { [catch { source $file } message] } {
    fail "input: settings file $file does not parse: $message"
    finish
  }
}
foreach name {MAX_ROUTING_LAYER FCSA_UTILIZATION} {
  if { ![info exists setting($name)] } {
    fail "input: the settings do not give $name"
  }
}
if { ![info exists setting(FCSA_SCAN_EXCLUDE)] } {
  set setting(FCSA_SCAN_EXCLUDE) {}
}
if { ![info exists sizing(bound)] } {
  fail "input: the settings do not say what set the die size"
}
if { $level == "top" && ![info exists setting(FCSA_KEEPOUT_SIZE)] } {
  fail "input: the settings give no keep-out size"
}
if { [llength $failures] > 0 } {
  finish
}

if { [catch {
  foreach lef $::env(FCSA_LEFS) {
    read_lef $lef
  }
  read_def $::env(FCSA_DEF)
} message] } {
  fail "input: $::env(FCSA_DEF) does not read: $message"
  finish
}
set block [ord::get_db_block]
if { $block == "NULL" || [llength [$block getInsts]] == 0 } {
  fail "input: $::env(FCSA_DEF) holds no placed design"
  finish
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMin]]
set die_y1 [um [$die yMin]]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
set middle [expr { ($die_y1 + $die_y2) / 2 }]

if { $level == "top" } {
  lassign $setting(FCSA_KEEPOUT_SIZE) keepout_width keepout_height
  set keepout [list $die_x1 [expr { $middle - $keepout_height / 2.0 }] \
                    [expr { $die_x1 + $keepout_width }] [expr { $middle + $keepout_height / 2.0 }]]
  set keepout_area [expr { $keepout_width * $keepout_height }]
} else {
  set keepout_area 0.0
}

# SETTINGS
hold { $setting(FCSA_UTILIZATION) == $targets($level,utilization) } \
  "settings: the flow sizes the core for $setting(FCSA_UTILIZATION)%, target $targets($level,utilization)%"
hold { $setting(MAX_ROUTING_LAYER) == $targets($level,max_layer) } \
  "settings: signals route up to $setting(MAX_ROUTING_LAYER), target $targets($level,max_layer)"

# STARTING UTILIZATION
if { $part == "start" } {
  set used 0.0
  foreach inst [$block getInsts] {
    if { ![is_tap [$inst getMaster]] } {
      set used [expr { $used + [area_um2 [$inst getMaster]] }]
    }
  }
  set start [expr { 100.0 * $used / ([um [$core dx]] * [um [$core dy]] - $keepout_area) }]
  set target $targets($level,utilization)
  if { $sizing(bound) == "area" } {
    hold { abs($start - $target) <= $targets(tolerance) } \
      [format "utilization: %.1f%% at the start, target %.0f%%" $start $target]
  } else {
    # A die widened for the port columns, bank rows or staging column may
    # only fall short of the target.
    hold { $start <= $target + $targets(tolerance) } \
      [format "utilization: %.1f%% at the start, target %.0f%% or less, since the %s set the die" \
        $start $target $sizing(bound)]
  }
  finish
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $targets($level,max_layer)] getRoutingLevel]
set supply_layer $targets($level,supply_layer)
set high_pins {}
set supply_pins {}
foreach term [$block getBTerms] {
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$term getSigType] in {POWER GROUND} } {
        if { [$layer getName] != $supply_layer } {
          lappend supply_pins "[$term getName] on [$layer getName]"
        }
      } elseif { [$layer getRoutingLevel] > $max_level } {
        lappend high_pins "[$term getName] on [$layer getName]"
      }
    }
  }
}
hold { [llength $high_pins] == 0 } \
  "layers: no signal pin above $targets($level,max_layer) [lrange $high_pins 0 4]"
hold { [llength $supply_pins] == 0 } \
  "layers: supply pins on $supply_layer only [lrange $supply_pins 0 4]"
set top_supply 0
set grid_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set level_used [[$box getTechLayer] getRoutingLevel]
      if { $level_used > $top_supply } {
        set top_supply $level_used
      }
      # Pieces of via stacks do not count as straps or rails.
      if { [um [expr { max([$box getDX], [$box getDY]) }]] > 2.0 &&
           [[$box getTechLayer] getName] ni $grid_layers } {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -dictionary $grid_layers]
hold { $grid_layers == $targets($level,grid_layers) } \
  "layers: supply wires on $targets($level,grid_layers) (found: $grid_layers)"
hold { $top_supply == [[$tech findLayer $supply_layer] getRoutingLevel] } \
  "layers: the grid reaches $supply_layer and goes no higher"

# SCAN FLOPS
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { [string match SDFH* $cell] } {
    incr scan
  } elseif { [string match DFF* $cell] } {
    set excluded 0
    foreach pattern $setting(FCSA_SCAN_EXCLUDE) {
      if { [string match $pattern [$inst getName]] } {
        set excluded 1
      }
    }
    if { !$excluded } {
      lappend plain [$inst getName]
    }
  }
}
hold { $scan > 0 } "scan: $scan scan flops"
hold { [llength $plain] == 0 } \
  "scan: no plain flop outside the unscanned clock and reset logic [lrange $plain 0 4]"

# PORT LEVEL
if { $level == "port" } {
  set wrong {}
  set clocks {}
  foreach term [$block getBTerms] {
    if { [$term getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$term getName]
    set box [$term getBBox]
    set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set north [expr { abs($y - $die_y2) < 0.5 }]
    set south [expr { abs($y - $die_y1) < 0.5 }]
    if { [string match pcs_* $name] ? !$north : !$south } {
      lappend wrong $name
    }
    if { $name in {clk_link clk_fab clk_sys} } {
      lappend clocks [expr { abs($x - ($die_x1 + $die_x2) / 2) }]
    }
  }
  hold { [llength $wrong] == 0 } \
    "pins: pcs_* on the north edge, the rest on the south edge [lrange $wrong 0 4]"
  hold { [llength $clocks] == 3 && [tcl::mathfunc::max {*}$clocks] <= 5.0 } \
    "pins: the three clocks within 5 um of the south edge's middle"
  finish
}

# TOP LEVEL: MACROS
set ports {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "fcsa_port" } {
    lappend ports [$inst getName]
  } elseif { [$master isBlock] } {
    lappend srams $inst
  }
}
set ports [lsort -dictionary $ports]
hold { [llength $ports] == $targets(ports) } "macros: [llength $ports] ports"

set bad_ports {}
set columns {}
for { set n 0 } { $n < [llength $ports] } { incr n } {
  set inst [$block findInst [lindex $ports $n]]
  set box [$inst getBBox]
  set north [expr { $n < 4 }]
  set orient [$inst getOrient]
  set at_edge [expr { $north ? [um [$box yMax]] > $middle : [um [$box yMin]] < $middle }]
  if { $orient != ($north ? "R0" : "MX") || !$at_edge } {
    lappend bad_ports "[$inst getName] $orient"
  }
  lappend columns [list $north [um [$box xMin]] [um [$box xMax]]]
}
hold { [llength $bad_ports] == 0 } \
  "macros: ports 0-3 R0 on the north edge, 4-7 MX on the south edge [lrange $bad_ports 0 3]"
set widest 0.0
foreach row {1 0} {
  set spans [lsort -real -index 1 [lsearch -all -inline -index 0 $columns $row]]
  for { set i 1 } { $i < [llength $spans] } { incr i } {
    set channel [expr { [lindex $spans $i 1] - [lindex $spans [expr { $i - 1 }] 2] }]
    set widest [expr { max($widest, $channel) }]
  }
}
hold { $widest <= $targets(port_channel) + 0.5 } \
  [format "macros: channels between port columns %.1f um at most, limit %.0f um" $widest $targets(port_channel)]

set bad_srams {}
foreach inst $srams {
  if { [$inst getOrient] ni {R0 MX} } {
    lappend bad_srams "[$inst getName] [$inst getOrient]"
  }
}
hold { [llength $srams] > 0 && [llength $bad_srams] == 0 } \
  "macros: [llength $srams] SRAMs with their pins to the west [lrange $bad_srams 0 3]"

# TOP LEVEL: KEEP-OUT
lassign $keepout kx1 ky1 kx2 ky2
set inside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [um [$box xMin]] < $kx2 - 0.001 && [um [$box xMax]] > $kx1 + 0.001 &&
       [um [$box yMin]] < $ky2 - 0.001 && [um [$box yMax]] > $ky1 + 0.001 } {
    lappend inside [$inst getName]
  }
}
hold { [llength $inside] == 0 } \
  [format "keep-out: nothing placed in x %.0f-%.0f, y %.1f-%.1f %s" $kx1 $kx2 $ky1 $ky2 [lrange $inside 0 4]]
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [near [um [$box xMin]] $kx1] && [near [um [$box xMax]] $kx2] &&
       [near [um [$box yMin]] $ky1] && [near [um [$box yMax]] $ky2] } {
    set placement_blocked 1
  }
}
hold { $placement_blocked } "keep-out: placement is blocked over it"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [near [um [$box xMin]] $kx1] && [near [um [$box xMax]] $kx2] &&
       [near [um [$box yMin]] $ky1] && [near [um [$box yMax]] $ky2] } {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getName] ni $blocked_layers } {
    lappend open_layers [$layer getName]
  }
}
hold { [llength $open_layers] == 0 } "keep-out: every routing layer is blocked over it $open_layers"
set crossing 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [um [$box xMin]] < $kx2 - 0.001 && [um [$box xMax]] > $kx1 + 0.001 &&
           [um [$box yMin]] < $ky2 - 0.001 && [um [$box yMax]] > $ky1 + 0.001 } {
        incr crossing
      }
    }
  }
}
hold { $crossing == 0 } "keep-out: no supply wire crosses it ($crossing shapes)"

# TOP LEVEL: PIN SIDES
set wrong {}
set astray {}
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set box [$term getBBox]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { [regexp {^pcs([0-7])_} $name -> n] } {
    set inst [$block findInst [lindex $ports $n]]
    set port_box [$inst getBBox]
    set edge [expr { $n < 4 ? $die_y2 : $die_y1 }]
    if { ![near $y $edge] || $x < [um [$port_box xMin]] - 0.5 || $x > [um [$port_box xMax]] + 0.5 } {
      lappend wrong $name
    }
  } elseif { [string match emu_* $name] || [string match ahb_* $name] ||
             ([regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index] && $index >= 112) } {
    if { ![near $x $die_x2] } {
      lappend wrong $name
    }
  } elseif { $name in {clk_link scan_clk} } {
    if { $x < $kx2 || $x > $kx2 + 2.0 || $y < $ky1 || $y > $ky2 } {
      lappend astray $name
    }
  }
}
hold { [llength $wrong] == 0 } \
  "pins: pcsN_* beside port N on its edge, emu_*, ahb_* and the top's scan pins on the east edge [lrange $wrong 0 4]"
hold { [llength $astray] == 0 } "pins: clk_link and scan_clk on the keep-out's east face $astray"

finish
