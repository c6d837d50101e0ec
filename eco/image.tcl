foreach lef $::env(FCSA_LEFS) {
  read_lef $lef
}
read_def $::env(FCSA_DEF)

# The whole die at a fixed scale, so that eco/mark.py can place its marks.
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
save_image -area [list [expr { [$die xMin] / double($unit) }] [expr { [$die yMin] / double($unit) }] \
                       [expr { [$die xMax] / double($unit) }] [expr { [$die yMax] / double($unit) }]] \
  -resolution $::env(FCSA_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FCSA_IMAGE)
