# ------------------------------------------------------------------------------
# hold_late_eco.tcl : one pass of hold cells on the routed layout
# ------------------------------------------------------------------------------

foreach name {ECO_IN ECO_EDITS ECO_OUT ECO_DEF ECO_REPORT ECO_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "late hold: $name is not set"
    }
}

foreach library $::env(ECO_LIBERTY) {
    read_liberty $library
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Edits of the pass
# ------------------------------------------------------------------------------
# Lines "remove CELL" take a cell of an earlier pass out, lines "insert PIN
# MASTER PREFIX" put a new cell in front of an endpoint pin. The tool appends
# a number to the prefix.

set stream [open $::env(ECO_EDITS)]
set removals {}
set insertions {}
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        remove  { lappend removals [lindex $line 1] }
        insert  { lappend insertions [lrange $line 1 3] }
        default { error "late hold: unread edit line: $line" }
    }
}
close $stream

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts "late hold: $text"
    puts $::report $text
}

# Fillers are laid again after placement, with the masters that the router's
# stage chose.
set filler_masters {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        dict set filler_masters [[$inst getMaster] getName] 1
    }
}
set filler_masters [lsort [dict keys $filler_masters]]

global_route -start_incremental

foreach name $removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "late hold: no cell $name to take back"
    }
    remove_buffers [get_cells $name]
    note "removed $name"
}

# Each new cell goes on the endpoint's own row position, and the legalizer
# moves it to the nearest free sites.
set added {}
foreach insertion $insertions {
    lassign $insertion pin_name master name
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        error "late hold: no endpoint pin $pin_name"
    }
    set target [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$target eq "NULL"} {
        set target [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    }
    set location {}
    if {$target ne "NULL"} {
        set box [$target getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    set inst [insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $name -net_name ${name}net \
        {*}[expr {$location eq "" ? "" : [list -location $location]}]]
    lappend added [get_full_name $inst]
    note "inserted [get_full_name $inst] $master before $pin_name"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Every cell that the pass did not add is locked, so that only the new cells
# move. Locked fillers would stay, so they go first.

remove_fillers
set statuses {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        lappend statuses $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $statuses {
    $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT).drc -verbose 0 -no_timing
filler_placement $filler_masters
check_placement

# The stage counts the violations in the check's report
detailed_route -check_only -output_drc $::env(ECO_REPORT).check -verbose 0
set opens [check_wiring]
note "router report $::env(ECO_REPORT).check"
note "wiring faults $opens"
note "cells added [llength $added], removed [llength $removals]"
close $report

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
