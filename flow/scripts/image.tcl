foreach lef $::env(FCSA_LEFS) {
  read_lef $lef
}
read_def $::env(FCSA_DEF)

# Supply nets are left out, so the cells, macros and pins show.
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FCSA_IMAGE)
