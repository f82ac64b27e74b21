# ------------------------------------------------------------------------------
# port_reference.tcl : port budgets' reference registers as sign-off picks them
# ------------------------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints' helper picks in each timer by a rule of that timer's own.
# Sign-off's timer and the layout tool's pick different registers on the same
# extraction, up to 3 ps apart at SS. This session picks them as sign-off
# does, one mode and corner at a time, so that the other sessions can count
# from the same registers.

foreach library $::env(REFERENCE_LIBERTY) {
    read_liberty $library
}
foreach lef $::env(REFERENCE_LEFS) {
    read_lef $lef
}
read_def $::env(REFERENCE_DEF)
if {$::env(REFERENCE_SPEF) ne ""} {
    read_spef $::env(REFERENCE_SPEF)
}

set ::clock_tree_built 1
source $::env(REFERENCE_SDC)

if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
    error "port reference: the constraints chose no reference register"
}

set out [open $::env(REFERENCE_OUT) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin   [get_full_name $::clock_arrival::chosen($key)]
    puts $out "reference $clock $pin"
}
close $out
