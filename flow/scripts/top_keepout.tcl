# PLL KEEP-OUT
# The link PLL sits at the middle of the west edge. Rows are cut back to its
# east face, and placement and every routing layer are blocked over it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

lassign $::env(FCSA_KEEPOUT_SIZE) keepout_width keepout_height
set x1 [$die xMin]
set x2 [expr { $x1 + round($keepout_width * $dbu) }]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set y1 [expr { $middle - round($keepout_height * $dbu / 2) }]
set y2 [expr { $middle + round($keepout_height * $dbu / 2) }]

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMin] >= $x2 } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr { int(ceil(double($x2) / $site_width)) * $site_width }]
  set sites [expr { ([$box xMax] - $start) / $site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
  }
}

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}
puts [format "Keep-out: x %.1f to %.1f, y %.1f to %.1f um" \
  [expr { double($x1) / $dbu }] [expr { double($x2) / $dbu }] \
  [expr { double($y1) / $dbu }] [expr { double($y2) / $dbu }]]

# SCAN FLOP SWAP
source $::env(FCSA_SCAN_SWAP)

# CLOCK CELLS OF THE RTL
# The placer's remove_buffers takes out every buffer that is not dont_touch,
# and the forwarded clocks are defined on the input of u_emu_clk_buf and
# u_ahb_hclk_buf. The tap gates and muxes are kept too, since the
# constraints name their pins.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $::env(FCSA_KEEP_CELLS) {
    if { [string match $pattern $name] } {
      $inst setDoNotTouch 1
      incr kept
      break
    }
  }
}
puts "Clock cells kept: $kept"
