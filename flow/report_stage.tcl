# ------------------------------------------------------------------------------
# report_stage.tcl : one mode's timing at SS and FF after the trees
# ------------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(REPORT_SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
foreach library $::env(REPORT_FAST_LIBERTY) {
    read_liberty -corner fast $library
}
read_db $::env(REPORT_ODB)
source [file join [file dirname [info script]] layer_rc.tcl]

# The mode is timed by its own file, as sign-off reads it, with the port
# delays counted from the trees.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

switch -- $::env(REPORT_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(REPORT_OUT).spef
        read_spef $::env(REPORT_OUT).spef
    }
    default        { error "report stage: no parasitics named $::env(REPORT_PARASITICS)" }
}

set report [open $::env(REPORT_OUT) w]
puts $report "mode $::env(REPORT_MODE), parasitics $::env(REPORT_PARASITICS)"

# ------------------------------------------------------------------------------
# Slack per corner and path group
# ------------------------------------------------------------------------------

proc worst {delay group scene} {
    set paths {}
    catch {set paths [find_timing_paths -path_delay $delay -path_group [list $group] -scenes $scene -group_path_count 1]}
    if {![llength $paths]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

puts $report ""
puts $report [format "%-12s %10s %10s %10s %10s" group setup_ss setup_ff hold_ss hold_ff]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach group [concat $clocks {{path delay} asynchronous}] {
    puts $report [format "%-12s %10s %10s %10s %10s" [string map {" " _} $group] \
        [worst max $group slow] [worst max $group fast] [worst min $group slow] [worst min $group fast]]
}
puts $report ""
foreach scene {slow fast} {
    puts $report [format "%-5s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The registers of each functional tree are found from its clock mux through
# the tree's buffers and gates, so that both modes count the same sinks.

set block [ord::get_db_block]

proc tree_sinks {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set pending [list $net]
    set sinks {}
    array set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DLL)} [$master getName]]} {
                lappend sinks $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $sinks
}

proc arrivals {pins clock scene} {
    set values {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
        foreach line [split $text "\n"] {
            if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
                lappend values [expr {($early + $late) / 2.0}]
                break
            }
        }
    }
    return $values
}

puts $report ""
puts $report [format "%-9s %6s %-9s %8s %8s %8s %8s" tree sinks clock mean_ss spread_ss mean_ff spread_ff]
foreach tree {core_clk pkt_clk odu_clk pclk} {
    set pins {}
    foreach iterm [tree_sinks $tree] {
        set name [[$iterm getMTerm] getName]
        lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == $name"]
    }
    set clock [expr {$tree in $clocks ? $tree : "scan_clk"}]
    set line [format "%-9s %6d %-9s" $tree [llength $pins] $clock]
    foreach scene {slow fast} {
        set values [arrivals $pins $clock $scene]
        if {![llength $values]} {
            append line [format " %8s %8s" - -]
            continue
        }
        append line [format " %8.1f %8.1f" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    puts $report $line
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

array set count {all 0 std 0 tap 0 fill 0 macro 0 hold 0 clock 0 slvt 0}
set std_area 0.0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    incr count(all)
    if {[$master isBlock]} {
        incr count(macro)
        continue
    }
    if {[regexp {^TAPCELL} $name]} {
        incr count(tap)
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        incr count(fill)
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count(std)
    set std_area [expr {$std_area + $area}]
    if {[regexp {^hold} [$inst getName]]} {
        incr count(hold)
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {^clkbuf|_pad_|^macro_clock_buffer} [$inst getName]]} {
        incr count(clock)
    }
    if {[regexp {_SL$} $name]} {
        incr count(slvt)
    }
}
puts $report ""
puts $report "cells $count(all) (standard cells $count(std), taps $count(tap), fill $count(fill), macros $count(macro))"
puts $report [format "standard cell area %.1f um2" $std_area]
puts $report [format "hold buffers %d, %.1f um2, %.2f%% of standard cell area" $count(hold) $hold_area \
    [expr {100.0 * $hold_area / $std_area}]]
puts $report "clock tree cells $count(clock)"
puts $report [format "slvt %.1f%% of standard cells" [expr {100.0 * $count(slvt) / max(1, $count(std))}]]
close $report
