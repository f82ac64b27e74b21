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

# Before the hold step, each output port's hold slack is taken in every
# sign-off mode and corner on the database between the two steps, each in a
# session of its own as the hold triage times it (port_slacks.tcl). After the
# hold step, a new hold cell that drives output ports alone is taken out where
# each of them was at or above the margin in every one of those sessions, so
# that the port is back to the net that they timed. The hold repair's own
# timer, which takes long wires a little worse, padded such ports behind the
# longest wires at twelve clients (run c12-route-5). Chains are taken back
# from the port inwards.
set ::repair_flow_dir [file dirname [file normalize [info script]]]

proc ::repair_quote {word} {
    return "'[string map {' '\\''} $word]'"
}

proc ::repair_port_slacks {corners} {
    set db $::env(RESULTS_DIR)/$::repair_setup_db
    set jobs {}
    set files {}
    foreach mode {func shift} {
        foreach corner $corners {
            set out [file rootname $db]_ports_${mode}_$corner.txt
            set log [file rootname $db]_ports_${mode}_$corner.log
            file delete -force $out
            lappend files $out ${mode}_$corner
            set words [list PORT_SLACKS_DB=$db \
                           PORT_SLACKS_LIBS=$::env([string toupper $corner]_LIB_FILES) \
                           PORT_SLACKS_SDC=$::env([string toupper $mode]_SDC_FILE) \
                           PORT_SLACKS_PARASITICS=$::repair_parasitics PORT_SLACKS_OUT=$out \
                           $::env(OPENROAD_EXE) -exit -no_init -threads 2 \
                           $::repair_flow_dir/port_slacks.tcl]
            lappend jobs "env [join [lmap word $words {::repair_quote $word}]] > [::repair_quote $log] 2>&1 &"
        }
    }
    # The sessions run side by side, two threads each
    set script "[join $jobs \n]\nwait"
    exec sh -c $script
    set slacks [dict create]
    foreach {out scene} $files {
        if {![file exists $out]} {
            error "repair: no port slacks in $out"
        }
        set fh [open $out]
        set lines [split [string trim [read $fh]] "\n"]
        close $fh
        if {[lindex $lines end] ne "done"} {
            error "repair: $out is cut short"
        }
        foreach line [lrange $lines 0 end-1] {
            if {[llength $line] != 3 || [lindex $line 0] ne "port"} {
                error "repair: unread line in $out: $line"
            }
            lassign $line - port slack
            if {![dict exists $slacks $port] || $slack < [lindex [dict get $slacks $port] 0]} {
                dict set slacks $port [list $slack $scene]
            }
        }
    }
    return $slacks
}

proc ::repair_port_take_back {earlier slacks} {
    set margin $::env(HOLD_SLACK_MARGIN)
    set taken {}
    while 1 {
        set removable {}
        set kept {}
        foreach inst [get_cells -quiet hold*] {
            set name [get_full_name $inst]
            if {$name in $earlier} {
                continue
            }
            set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
            if {[llength $output] != 1} {
                continue
            }
            set net [get_nets -quiet -of_objects $output]
            set ports [get_ports -quiet -of_objects $net]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $ports] == 0 || [llength $loads] != 0} {
                continue
            }
            set keep 0
            set seen {}
            foreach port $ports {
                set port_name [get_full_name $port]
                if {![dict exists $slacks $port_name]} {
                    set keep 1
                    lappend seen "$port_name untimed"
                    continue
                }
                lassign [dict get $slacks $port_name] slack scene
                lappend seen "$port_name [format %+.1f $slack] in $scene"
                if {$slack < $margin} {
                    set keep 1
                }
            }
            if {$keep} {
                lappend kept "$name ([join $seen {, }])"
            } else {
                lappend removable $inst
                lappend taken "$name ([join $seen {, }])"
            }
        }
        if {![llength $removable]} {
            break
        }
        remove_buffers {*}$removable
    }
    puts "repair: [llength $taken] hold cells on output ports above the margin of $margin in every\
          mode and corner before the hold step taken out"
    foreach line $taken {
        puts "repair: taken out $line"
    }
    foreach line $kept {
        puts "repair: kept $line"
    }
}

# Registers whose setup path could not take a late hold cell keep the shared
# margin in the hold step. The threshold allows 20 ps between this stage's
# wire estimate and the routed layout.
proc ::repair_setup_critical {} {
    set threshold [expr {$::env(LATE_SETUP_GUARD) + $::env(LATE_CELL_DELAY) + 20.0}]
    set clocks {}
    foreach path [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} {
            continue
        }
        set clock [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
        if {$clock ne ""} {
            dict set clocks [get_full_name $clock] 1
        }
    }
    set file $::env(RESULTS_DIR)/[file rootname $::repair_setup_db]_critical.txt
    set stream [open $file w]
    puts $stream [join [lsort [dict keys $clocks]] "\n"]
    close $stream
    puts "repair: [dict size $clocks] registers under $threshold ps of setup slack keep the shared hold margin"
    return $file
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
        set ::env(HOLD_SETUP_CRITICAL) [::repair_setup_critical]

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
        set port_slacks [::repair_port_slacks $corners]
        set earlier [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
        ::joint_repair_timing_helper {*}$args -hold
        ::repair_port_take_back $earlier $port_slacks

        # The flow's constraints again, for the rest of the stage and the
        # constraints that it writes
        ::repair_estimate
        ::repair_constraints flow [list $::env(FLOW_SDC_FILE)]
    }
}
