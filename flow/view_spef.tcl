# ------------------------------------------------------------------------------
# view_spef.tcl : parasitics of the routed block
# ------------------------------------------------------------------------------

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# The technology LEF gives the vias no resistance. Sign-off's extraction takes
# the platform's values, which setRC.tcl gives in kilohms.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $stream

# The platform has one set of extraction rules, which sign-off uses at SS, TT
# and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_OUT)
