# ------------------------------------------------------------------------------
# picture.tcl : PNG of a placed DEF
# ------------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.15 $::env(PICTURE_PNG)
