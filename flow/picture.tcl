# ============================================================================
# picture.tcl : layout picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, so supply nets are left out.
save_image -resolution 0.4 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
