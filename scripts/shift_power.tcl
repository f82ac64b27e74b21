# ------------------------------------------------------------------------------
# shift_power.tcl : layout power from a simulation's activity
# ------------------------------------------------------------------------------

set mode   $::env(POWER_MODE)
set corner $::env(POWER_CORNER)

foreach input {POWER_DB POWER_SPEF POWER_SDC POWER_ACTIVITY} {
    if {![file readable $::env($input)]} {
        error "shift power: cannot read $input $::env($input)"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
if {[string match *.odb $::env(POWER_DB)]} {
    read_db $::env(POWER_DB)
} else {
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_def $::env(POWER_DB)
}
read_spef $::env(POWER_SPEF)

# The constraints take port budgets from the mean clock arrival at the
# registers, which needs the built trees.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

set out [open $::env(POWER_OUT) w]
puts $out "power $mode $corner $::env(POWER_DB)"
puts $out "activity $::env(POWER_ACTIVITY) $::env(POWER_SCOPE)"

# Pins of every cell by the source of their activity
array set origin {}
set pins 0
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        incr origin([lindex [get_property $pin activity] 2])
        incr pins
    }
}
puts $out "section pins"
puts $out "pins $pins"
foreach source [lsort [array names origin]] {
    puts $out "origin $source $origin($source)"
}
puts $out "end pins"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

puts $out "section power"
with_output_to_variable report {
    report_power -digits 4
}
puts $out [string trimright $report]
puts $out "end power"
puts $out "done"
close $out
