# ==========================================================================
# picture.tcl: layout picture of a stage from its DEF
# ==========================================================================

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
