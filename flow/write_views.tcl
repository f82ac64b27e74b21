# ------------------------------------------------------------------------------
# write_views.tcl : DEF and netlist of a saved flow stage
# ------------------------------------------------------------------------------

read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DEF)

# Tap cells carry no logic, so the netlist leaves them out.
if {$::env(VIEW_VERILOG) ne ""} {
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(VIEW_VERILOG)
}
