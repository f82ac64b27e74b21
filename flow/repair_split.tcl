# ------------------------------------------------------------------------------
# repair_split.tcl : setup repair, then hold repair in sign-off's modes
# ------------------------------------------------------------------------------

# A repair resizes for setup before it pads hold. The stage's database is
# written between the two, so that the hold triage judges each hold cell
# against the view that the hold repair decided on. ::repair_setup_db names
# it, and ::repair_parasitics the stage's wire estimate.
#
# The flow's own constraints time both modes at once, with test_mode and
# scan_en free, so every clock mux and scan flop takes the slowest of its
# conditional arcs. Hold paths that do not share those cells (from the ports,
# and between trees in shift) then read up to 3 ps worse than in either mode,
# and the repair padded ends that sign-off puts above the margin. The hold
# repair therefore times each mode by its sign-off constraints and the flow's
# class margins, one corner a mode as sign-off and the triage do, and the
# flow's constraints are read again after it.

proc ::repair_estimate {} {
    source $::env(LAYER_PARASITICS_FILE)
    if {$::repair_parasitics eq "placement"} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -$::repair_parasitics
}

# A scene for each corner of a mode, in a mode of its own
proc ::repair_scenes {mode corners} {
    foreach corner $corners {
        set_mode ${mode}_$corner
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $::env([string toupper $corner]_LIB_FILES)
    }
}

# The port delays' reference pins are picked from the scenes that the timer
# lists, which are every mode's. While a mode's constraints are read, the
# timer lists that mode's scenes alone, so that each corner picks the pin
# that a session of that corner alone, as sign-off's, would.
proc ::repair_constraints {mode files} {
    set_mode $mode
    rename ::sta::scenes ::repair_every_scene
    proc ::sta::scenes {} {
        set mode [::sta::cmd_mode_name]
        set own {}
        foreach scene [::repair_every_scene] {
            if {[::sta::scene_mode_name $scene] eq $mode} {
                lappend own $scene
            }
        }
        return $own
    }
    set failed [catch {
        foreach file $files {
            read_sdc $file
        }
        set_propagated_clock [all_clocks]
    } message options]
    rename ::sta::scenes {}
    rename ::repair_every_scene ::sta::scenes
    if {$failed} {
        return -options $options $message
    }
}

if {[info commands ::joint_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::joint_repair_timing_helper
    proc ::repair_timing_helper {args} {
        # The setup step also pads hold in its view of both modes at once,
        # whatever margin it is given, and padded ports that sign-off's shift
        # constraints put 4 ps above the margin. Hold is the hold step's, so
        # the setup step's hold cells are taken out again.
        set earlier [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
        ::joint_repair_timing_helper {*}$args -setup
        set added {}
        foreach inst [get_cells -quiet hold*] {
            if {[get_full_name $inst] ni $earlier} {
                lappend added $inst
            }
        }
        if {[llength $added]} {
            puts "repair: [llength $added] hold cells of the setup step taken out"
            remove_buffers {*}$added
        }
        write_db $::env(RESULTS_DIR)/$::repair_setup_db

        # Hold in each sign-off mode and corner. The first mode named takes
        # the flow's own scenes, one a corner, and its constraints go until
        # they are read again after the hold step.
        set ::clock_tree_built 1
        set corners $::env(CORNERS)
        set_mode flow
        foreach mode {func shift} {
            ::repair_scenes $mode $corners
        }
        ::repair_estimate
        foreach mode {func shift} {
            foreach corner $corners {
                ::repair_constraints ${mode}_$corner \
                    [list $::env([string toupper $mode]_SDC_FILE) $::env(MARGINS_SDC_FILE)]
            }
        }
        ::joint_repair_timing_helper {*}$args -hold

        # The flow's constraints again, for the rest of the stage and the
        # constraints that it writes
        ::repair_estimate
        ::repair_constraints flow [list $::env(FLOW_SDC_FILE)]
    }
}
