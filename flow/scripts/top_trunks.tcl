# CLOCK TRUNKS AND TAP GENERATORS
# clk_link and scan_clk each drive a trunk of equal buffers to the five tap
# generators, which are fenced at their taps. The SCAN_CLK trunk takes the
# places beside the CLK_LINK trunk's buffers.
# The flow sources this file inside a procedure, and the procedures below
# share these variables.
if { [info level] > 0 } {
  foreach name {dbu hard_boxes rows row_height site_width taken row_span} {
    upvar #0 $name $name
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set trunk_master [$db findMaster $::env(FCSA_TRUNK_CELL)]
if { $trunk_master == "NULL" } {
  utl::error FLW 940 "clock trunks: no cell $::env(FCSA_TRUNK_CELL)"
}

proc um { dbu_value } {
  return [expr { double($dbu_value) / $::dbu }]
}

proc dbu { um_value } {
  return [expr { round($um_value * $::dbu) }]
}

# OCCUPIED AREAS
# Macros with their halo, placement blockages and fixed cells, kept by row so
# that a free spot is found without walking every instance.
set halo 1.0
set hard_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend hard_boxes [list [expr { [um [$box xMin]] - $halo }] [expr { [um [$box yMin]] - $halo }] \
      [expr { [um [$box xMax]] + $halo }] [expr { [um [$box yMax]] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend hard_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set rows [lsort -real -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  list $row [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]
}]]
set row_height [expr { [lindex $rows 0 4] - [lindex $rows 0 1] }]
set site_width [um [[[lindex $rows 0 0] getSite] getWidth]]

array set taken {}
proc row_key { y } {
  return [expr { int(floor($y / $::row_height + 0.5)) }]
}
array set row_span {}
foreach row $rows {
  lappend row_span([row_key [lindex $row 1]]) [lrange $row 2 3]
}
proc take { x1 y1 x2 y2 } {
  for { set key [row_key $y1] } { $key < [row_key $y2] } { incr key } {
    lappend ::taken($key) [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  take [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps { a1 a2 b1 b2 } {
  return [expr { $a1 < $b2 - 1e-6 && $b1 < $a2 - 1e-6 }]
}

proc box_free { x1 y1 x2 y2 {cells 1} } {
  foreach box $::hard_boxes {
    lassign $box bx1 by1 bx2 by2
    if { [overlaps $x1 $x2 $bx1 $bx2] && [overlaps $y1 $y2 $by1 $by2] } {
      return 0
    }
  }
  for { set key [row_key $y1] } { $key < [row_key $y2] } { incr key } {
    if { ![info exists ::row_span($key)] } {
      return 0
    }
    set within 0
    foreach span $::row_span($key) {
      lassign $span rx1 rx2
      if { $x1 >= $rx1 - 1e-6 && $x2 <= $rx2 + 1e-6 } {
        set within 1
      }
    }
    if { !$within } {
      return 0
    }
  }
  if { !$cells } {
    return 1
  }
  for { set key [row_key $y1] } { $key < [row_key $y2] } { incr key } {
    if { ![info exists ::taken($key)] } {
      continue
    }
    foreach span $::taken($key) {
      if { [overlaps $x1 $x2 {*}$span] } {
        return 0
      }
    }
  }
  return 1
}

# The nearest free box of the given size, on rows and sites, searched in
# growing squares around the wanted lower-left corner.
proc free_spot { width height x y {cells 1} } {
  set x0 [expr { round($x / $::site_width) * $::site_width }]
  set y0 [expr { [lindex $::rows 0 1] + round(($y - [lindex $::rows 0 1]) / $::row_height) * $::row_height }]
  set rows_high [expr { int(ceil($height / $::row_height - 1e-6)) }]
  set box_height [expr { $rows_high * $::row_height }]
  for { set ring 0 } { $ring < 400 } { incr ring } {
    set best {}
    for { set dy -$ring } { $dy <= $ring } { incr dy } {
      foreach dx [list -$ring $ring] {
        lappend best [list [expr { abs($dx) * $::site_width * 4 + abs($dy) * $::row_height }] $dx $dy]
      }
    }
    for { set dx [expr { -$ring + 1 }] } { $dx < $ring } { incr dx } {
      foreach dy [list -$ring $ring] {
        lappend best [list [expr { abs($dx) * $::site_width * 4 + abs($dy) * $::row_height }] $dx $dy]
      }
    }
    foreach candidate [lsort -real -index 0 $best] {
      lassign $candidate - dx dy
      set cx [expr { $x0 + $dx * $::site_width * 4 }]
      set cy [expr { $y0 + $dy * $::row_height }]
      if { [box_free $cx $cy [expr { $cx + $width }] [expr { $cy + $box_height }] $cells] } {
        return [list $cx $cy]
      }
    }
  }
  utl::error FLW 941 [format "clock trunks: no free %.1f x %.1f um near %.1f %.1f" $width $height $x $y]
}

proc row_orient { y } {
  foreach row $::rows {
    if { abs([lindex $row 1] - $y) < 1e-6 } {
      return [[lindex $row 0] getOrient]
    }
  }
  return R0
}

# TAP POSITIONS
# Column taps lie at the middle of each port column, the centre tap at the
# middle of the die. Port N sits in column N mod 4.
proc instances_of { cell } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $cell } {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set ports [instances_of fcsa_port]
set middle [expr { [um [expr { [$die yMin] + [$die yMax] }]] / 2 }]
set tap_x {}
for { set column 0 } { $column < 4 } { incr column } {
  set box [[lindex $ports $column] getBBox]
  lappend tap_x [expr { [um [expr { [$box xMin] + [$box xMax] }]] / 2 }]
}
set centre [expr { ([lindex $tap_x 0] + [lindex $tap_x 3]) / 2 }]
set west_node [expr { ([lindex $tap_x 0] + [lindex $tap_x 1]) / 2 }]
set east_node [expr { ([lindex $tap_x 2] + [lindex $tap_x 3]) / 2 }]
lassign $::env(FCSA_KEEPOUT_SIZE) keepout_width keepout_height

# TREE
# Nodes: name, parent, wanted x and y. Every column tap is the same five
# buffers and about 510 um of wire from the entry. The centre tap hangs
# straight off the centre, so the top's own trees start earlier and are
# padded to the ports' registers after the tree is built.
set nodes [list [list entry "" [expr { $keepout_width + 2.0 }] $middle]]
set run [expr { $centre - $keepout_width - 2.0 }]
set repeaters [expr { int(ceil($run / $::env(FCSA_TRUNK_SPACING))) - 1 }]
set parent entry
for { set k 1 } { $k <= $repeaters } { incr k } {
  lappend nodes [list repeat$k $parent [expr { $keepout_width + 2.0 + $k * $run / ($repeaters + 1) }] $middle]
  set parent repeat$k
}
lappend nodes [list centre $parent $centre $middle]
lappend nodes [list west_node centre $west_node $middle]
lappend nodes [list east_node centre $east_node $middle]
lappend nodes [list tap0 west_node [lindex $tap_x 0] $middle]
lappend nodes [list tap1 west_node [lindex $tap_x 1] $middle]
lappend nodes [list tap2 east_node [lindex $tap_x 2] $middle]
lappend nodes [list tap3 east_node [lindex $tap_x 3] $middle]
lappend nodes [list tap4 centre $centre $middle]

# TAP FENCES
# Each tap generator, with the reset pipeline that its clocks drive, is
# fenced beside its leaf buffers. The full-reset synchronizer joins the
# centre tap.
lassign $::env(FCSA_TAP_FENCE) fence_width fence_height
set fence_boxes {}
for { set tap 0 } { $tap < 5 } { incr tap } {
  set x [expr { $tap < 4 ? [lindex $tap_x $tap] : $centre }]
  lassign [free_spot $fence_width $fence_height [expr { $x - $fence_width / 2 }] [expr { $middle + 1.0 }] 0] fx fy
  set fy2 [expr { $fy + ceil($fence_height / $row_height - 1e-6) * $row_height }]
  lappend hard_boxes [list $fx $fy [expr { $fx + $fence_width }] $fy2]
  set region [odb::dbRegion_create $block tap$tap]
  odb::dbBox_create $region [dbu $fx] [dbu $fy] [dbu [expr { $fx + $fence_width }]] [dbu $fy2]
  set group [odb::dbGroup_create $region tap$tap]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member [regexp "^u_clocking\\.(u_tap$tap\\.|g_pipeline\\\\?\\\[$tap\\\\?\\\]\\.)" $name]
    if { $tap == 4 && [string match u_clocking.u_full_reset_sync.* $name] } {
      set member 1
    }
    if { $member && ![[$inst getMaster] isBlock] } {
      $group addInst $inst
      incr members
    }
  }
  if { $members < 20 } {
    utl::error FLW 942 "clock trunks: tap $tap fences $members cells"
  }
  lappend fence_boxes [list $fx $fy]
  puts [format "Tap %d: fence at %.1f %.1f, %d cells" $tap $fx $fy $members]
}

# SINKS OF EACH TAP
proc tap_of { name } {
  if { [regexp {^u_clocking\.u_tap([0-9])\.} $name -> tap] } {
    return $tap
  }
  if { [regexp {^u_clocking\.g_pipeline\\?\[([0-9])\\?\]\.} $name -> tap] } {
    return $tap
  }
  return 4
}

# BUILD
# The entry keeps the pin's net. Every other node drives a net of its own,
# and a tap's node takes over the tap's sinks.
foreach mterm [$trunk_master getMTerms] {
  if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { [$mterm getIoType] == "INPUT" } {
    set in_pin [$mterm getName]
  } elseif { [$mterm getIoType] == "OUTPUT" } {
    set out_pin [$mterm getName]
  }
}
set cell_width [um [$trunk_master getWidth]]
set cell_height [um [$trunk_master getHeight]]

# Trunk wires are twice the width and spacing on M6 and M7, where the
# router is asked to keep them (top_route_layers.tcl).
create_ndr -name FCSA_TRUNK -width {M1:M5 *1 M6:M7 *2 M8:M9 *1} -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}

foreach clock {clk_link scan_clk} {
  set pin_net [$block findNet $clock]
  set sinks {}
  foreach iterm [$pin_net getITerms] {
    dict lappend sinks [tap_of [[$iterm getInst] getName]] $iterm
  }
  array unset driven
  foreach node $nodes {
    lassign $node name parent x y
    set inst [odb::dbInst_create $block $trunk_master u_trunk_${clock}_$name]
    lassign [free_spot $cell_width $cell_height $x $y] cx cy
    $inst setOrient [row_orient $cy]
    $inst setLocation [dbu $cx] [dbu $cy]
    $inst setPlacementStatus FIRM
    take $cx $cy [expr { $cx + $cell_width }] [expr { $cy + $cell_height }]
    set input_net [expr { $parent == "" ? $pin_net : $driven($parent) }]
    [$inst findITerm $in_pin] connect $input_net
    set net [odb::dbNet_create $block ${clock}_trunk_$name]
    $net setSigType CLOCK
    [$inst findITerm $out_pin] connect $net
    set driven($name) $net
    if { [regexp {^tap([0-9])$} $name -> tap] } {
      foreach iterm [dict get $sinks $tap] {
        set sink [$iterm getInst]
        set kept [$sink isDoNotTouch]
        $sink setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $sink setDoNotTouch $kept
      }
    }
    puts [format "Trunk %s %-11s at %6.1f %6.1f" $clock $name $cx $cy]
  }
  foreach node $nodes {
    set name [lindex $node 0]
    [$block findInst u_trunk_${clock}_$name] setDoNotTouch 1
    $driven($name) setDoNotTouch 1
    assign_ndr -ndr FCSA_TRUNK -net [$driven($name) getName]
  }
  if { [llength [$pin_net getITerms]] != 1 } {
    utl::error FLW 943 "clock trunks: $clock keeps [llength [$pin_net getITerms]] sinks on its pin"
  }
}

# TAP GENERATOR CELLS
# The clock gates and muxes of the RTL are the kit's smallest RVT cells. On
# the tree's path they are taken to LVT and sized up, which shortens the
# part of the insertion delay that the clocks of a tap do not share.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^u_clocking\.u_tap[0-9]\.} $name] } {
    continue
  }
  set from [[$inst getMaster] getName]
  foreach {pattern cell} $::env(FCSA_TAP_CELLS) {
    if { [string match $pattern $from] } {
      set master [$db findMaster $cell]
      if { $master == "NULL" } {
        utl::error FLW 948 "clock trunks: no cell $cell"
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $kept
    }
  }
}

# SUPPLIES OF THE NEW BUFFERS
global_connect
