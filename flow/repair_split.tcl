# ------------------------------------------------------------------------------
# repair_split.tcl : setup and hold repair as two steps
# ------------------------------------------------------------------------------

# A repair resizes for setup before it pads hold. The stage's database is
# written between the two, so that the hold triage judges each hold cell
# against the view that the hold repair decided on. ::repair_setup_db names
# it in the stage that sources this file.
if {[info commands ::joint_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::joint_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::joint_repair_timing_helper {*}$args -setup
        write_db $::env(RESULTS_DIR)/$::repair_setup_db
        ::joint_repair_timing_helper {*}$args -hold
    }
}
