read_db $::env(RESULTS_DIR)/$::env(FCSA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair steps name their cells by what they mend, followed by a number.
set repair_pattern {^(rebuffer|load_slew|max_length|hold|split|wire|clone|input|output|remap)[0-9]+$}
set repeater_pattern {^(rebuffer|load_slew|max_length|hold|split|wire|input|output)[0-9]+$}
set buffer_pattern {^(BUF|HB|INV)}

set purposes {
  logic "synthesis buffers" flops "clock gates" "tie cells" SRAMs partitions
  "clock tree buffers" rebuffer load_slew max_length hold split wire clone input output remap
  "tap and end cells" decap fill
}
foreach purpose $purposes {
  set count($purpose) 0
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CELLS BY PURPOSE
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch [[$inst getMaster] getType] {
    BLOCK {
      set purpose [expr { [string match fake* $master] ? "SRAMs" : "partitions" }]
    }
    CORE_SPACER {
      set purpose [expr { [string match DECAP* $master] ? "decap" : "fill" }]
    }
    CORE_WELLTAP -
    ENDCAP -
    ENDCAP_PRE -
    ENDCAP_POST {
      set purpose "tap and end cells"
    }
    CORE_TIEHIGH -
    CORE_TIELOW {
      set purpose "tie cells"
    }
    default {
      set synthesized [regexp {^_[0-9]+_$} $name]
      set from_rtl [regexp {[.$]} $name]
      if { [regexp $repair_pattern $name -> prefix] } {
        set purpose $prefix
      } elseif { [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master] } {
        set purpose flops
      } elseif { [string match ICG* $master] } {
        set purpose "clock gates"
      } elseif { [regexp $buffer_pattern $master] && !$synthesized && !$from_rtl } {
        # The trunk, branch and delay cells of the flow's own scripts
        # count with the tree, even where a delay chain's inner nets are
        # typed as signals.
        set purpose "clock tree buffers"
      } elseif { [regexp $buffer_pattern $master] && [output_net $inst] ne "NULL"
                 && [[output_net $inst] getSigType] eq "CLOCK" } {
        set purpose "clock tree buffers"
      } elseif { $synthesized && [regexp {^(BUF|HB)} $master] } {
        set purpose "synthesis buffers"
      } else {
        set purpose logic
      }
    }
  }
  incr count($purpose)
}

set file [open $::env(FCSA_CELL_OUT).part w]
foreach purpose $purposes {
  puts $file "$purpose\t$count($purpose)"
}
close $file

# REPAIR BUFFER TREES
# Each tree is followed back through repair buffers to the net of the cell
# or pin that drives it, and its sinks are the loads that are not repair
# buffers.
foreach inst [$block getInsts] {
  if { ![regexp $repeater_pattern [$inst getName] -> prefix] } continue
  if { ![regexp $buffer_pattern [[$inst getMaster] getName]] } continue
  set input [input_net $inst]
  set output [output_net $inst]
  if { $input eq "NULL" || $output eq "NULL" } continue
  set upstream([$output getName]) [$input getName]
  set kind([$inst getName]) $prefix
}

proc root_of { net } {
  global upstream root
  if { [info exists root($net)] } {
    return $root($net)
  }
  set top $net
  while { [info exists upstream($top)] } {
    set top $upstream($top)
  }
  set root($net) $top
  return $top
}

proc widen { tree x y } {
  global box
  if { ![info exists box($tree)] } {
    set box($tree) [list $x $y $x $y]
    return
  }
  lassign $box($tree) x0 y0 x1 y1
  set box($tree) [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] \
                       [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
}

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set bbox [[$iterm getInst] getBBox]
    return [list [$bbox xCenter] [$bbox yCenter]]
  }
  return [list $x $y]
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } continue
  set name [$net getName]
  set tree [root_of $name]
  set wire [$net getWire]
  if { $wire eq "NULL" || $wire eq "" } {
    set unrouted($tree) 1
  } else {
    set length($tree) [expr { [info exists length($tree)] ? $length($tree) + [$wire getLength] : [$wire getLength] }]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if { [$iterm isOutputSignal] } {
      if { $tree eq $name } {
        set driver($tree) "$inst_name/[[$iterm getMTerm] getName]"
        widen $tree {*}[iterm_xy $iterm]
      }
    } elseif { [info exists kind($inst_name)] } {
      dict incr buffers($tree) $kind($inst_name)
    } else {
      incr sinks($tree)
      set master [$inst getMaster]
      if { [$master getType] eq "BLOCK" && [string match fake* [$master getName]] } {
        dict set srams($tree) $inst_name 1
      } elseif { [$master getType] eq "BLOCK" } {
        dict set partitions($tree) $inst_name 1
      }
      widen $tree {*}[iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    incr pins($tree)
    set bbox [$bterm getBBox]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver($tree) "pin [$bterm getName]"
    } else {
      incr sinks($tree)
    }
    widen $tree [$bbox xCenter] [$bbox yCenter]
  }
}

set rows {}
foreach tree [array names buffers] {
  set total 0
  dict for {prefix number} $buffers($tree) {
    incr total $number
  }
  lappend rows [list $tree $total]
}
set rows [lsort -integer -decreasing -index 1 $rows]

foreach tree [array names buffers] {
  foreach name {sinks pins} {
    if { ![info exists ${name}($tree)] } {
      set ${name}($tree) 0
    }
  }
  foreach name {partitions srams} {
    if { ![info exists ${name}($tree)] } {
      set ${name}($tree) {}
    }
  }
}

set file [open $::env(FCSA_NET_OUT).part w]
puts $file [join {net driver sinks partitions srams pins hpwl_um routed_um buffers by_repair} \t]
foreach row $rows {
  lassign $row tree total
  lassign $box($tree) x0 y0 x1 y1
  set hpwl [format %.0f [expr { double($x1 - $x0 + $y1 - $y0) / $dbu }]]
  set routed [expr { [info exists unrouted($tree)] ? "-" : [format %.0f [expr { double($length($tree)) / $dbu }]] }]
  set by_repair [lmap {prefix number} $buffers($tree) { string cat $prefix = $number }]
  set source [expr { [info exists driver($tree)] ? $driver($tree) : "-" }]
  puts $file [join [list $tree $source $sinks($tree) [dict size $partitions($tree)] [dict size $srams($tree)] \
    $pins($tree) $hpwl $routed $total [join $by_repair ,]] \t]
}
close $file

# Both files appear only once the whole count has run.
file rename -force $::env(FCSA_CELL_OUT).part $::env(FCSA_CELL_OUT)
file rename -force $::env(FCSA_NET_OUT).part $::env(FCSA_NET_OUT)
