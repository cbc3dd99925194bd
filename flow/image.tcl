# ===========================================================================
# image.tcl: layout picture of a stage from its DEF
# ===========================================================================
# openroad -no_init -exit flow/image.tcl, with IMAGE_DEF and IMAGE_PNG set

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, with the supply nets left out
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_PNG)
