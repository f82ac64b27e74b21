# ------------------------------------------------------------------------------
# view_abstract.tcl : LEF abstract of the routed block
# ------------------------------------------------------------------------------

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# Pins, the M9 supply straps, and every layer in use blocked over the whole
# die. The keep-out stays blocked on M1 to M5 as well, so that chip routing
# keeps off the PLL's layers there.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
