# ------------------------------------------------------------------------------
# layer_rc.tcl : wire and via resistance for the flow's estimates
# ------------------------------------------------------------------------------

# The platform gives its values in the Liberty files' unit, the kilo-ohm. In a
# session that has read no Liberty the unit is the ohm, and every via would
# come out at a thousandth of its resistance, so such a session stops here.
if {[sta::unit_scale resistance] != 1000.0} {
    error "layer rc: the session's resistance unit is [sta::unit_scale resistance] ohm, not the kilo-ohm; read the Liberty files first"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Each via layer must then hold ohms per cut, as sign-off's extraction reads
# them (17.2 for V1).
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    set ohms [[[ord::get_db_tech] findLayer $via] getResistance]
    if {$ohms < 1.0 || $ohms > 100.0} {
        error "layer rc: $via holds $ohms ohm per cut"
    }
}
