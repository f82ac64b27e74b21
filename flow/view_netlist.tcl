# ------------------------------------------------------------------------------
# view_netlist.tcl : routed netlist of the block as sign-off reads it
# ------------------------------------------------------------------------------

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# Cells without a signal pin (taps, fill and decaps) carry no logic, and
# sign-off leaves them out of the netlist that it reads.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap pin [$master getMTerms] {expr {[$pin getSigType] ni {POWER GROUND}}}]
        if {1 ni $signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_OUT)
