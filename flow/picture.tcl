# ------------------------------------------------------------------------------
# picture.tcl : PNG of a placed or routed DEF
# ------------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
# Microns per pixel
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
