# ============================================================================
# picture.tcl : layout picture of a DEF, for openroad's image writer
# ============================================================================

source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the signal layers; the supply straps on M8 and M9 would
# cover the rest.
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {"Instances/Physical/Fill cell" false}

save_image {*}$options -resolution $::env(PICTURE_UM_PER_PIXEL) $::env(PICTURE_PNG)
