# ------------------------------------------------------------------------------
# report_timing.tcl : setup slack per clock and cell counts
# ------------------------------------------------------------------------------

foreach library $::env(REPORT_LIBERTY) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

set report [open $::env(REPORT_OUT) w]

# ------------------------------------------------------------------------------
# Slack per clock (SS, ideal clocks, placement parasitics)
# ------------------------------------------------------------------------------

# Worst path of each path group: one per clock, then the bounds of
# set_max_delay (path delay), the recovery checks of the reset synchronizers
# (asynchronous) and the clock gates (gated clock).
puts $report [format "%-12s %10s %10s  %s" group period_ps wns_ps endpoint]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach group [concat $clocks {{path delay} asynchronous {gated clock}}] {
    set period [expr {$group in $clocks ? [format %.1f [get_property [get_clocks $group] period]] : "-"}]
    set paths {}
    catch {set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]}
    if {![llength $paths]} {
        puts $report [format "%-12s %10s %10s  %s" [string map {" " _} $group] $period - none]
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-12s %10s %10.1f  %s" [string map {" " _} $group] $period \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
puts $report [format "setup wns_ps %.1f, all groups" [worst_slack -max]]
puts $report [format "setup tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "hold wns_ps %.1f (SS only)" [worst_slack -min]]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
array set count {all 0 tap 0 macro 0 flop 0 lockup 0 slvt 0 logic 0}
set std_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    incr count(all)
    if {[$master isBlock]} {
        incr count(macro)
        continue
    }
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^TAPCELL} $name]} {
        incr count(tap)
        continue
    }
    incr count(logic)
    if {[regexp {^(SDF|DFF)} $name]} { incr count(flop) }
    if {[regexp {^DLL} $name]} { incr count(lockup) }
    if {[regexp {_SL$} $name]} { incr count(slvt) }
}
puts $report ""
puts $report "cells placed $count(all) (standard cells $count(logic), taps $count(tap), macros $count(macro))"
puts $report "flops $count(flop), lockup latches $count(lockup)"
puts $report [format "slvt %.1f%% of standard cells" [expr {100.0 * $count(slvt) / max(1, $count(logic))}]]
puts $report [format "standard cell and tap area %.1f um2" $std_area]
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 -fields {fanout capacitance slew}
