# ------------------------------------------------------------------------------
# power_breakdown.tcl : functional power of every instance
# ------------------------------------------------------------------------------

foreach input {BREAKDOWN_DEF BREAKDOWN_SPEF BREAKDOWN_SDC BREAKDOWN_ACTIVITY} {
    if {![file readable $::env($input)]} {
        error "power breakdown: cannot read $input $::env($input)"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(BREAKDOWN_LIBERTY) {
    read_liberty $library
}
foreach lef $::env(BREAKDOWN_LEFS) {
    read_lef $lef
}
read_def $::env(BREAKDOWN_DEF)
read_spef $::env(BREAKDOWN_SPEF)

# The constraints take port budgets from the mean clock arrival at the
# registers, which needs the built trees.
set ::clock_tree_built 1
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The workload's activity file is a Tcl script that fills an array in the
# namespace so and then sets every pin and port that it names.
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)

set out [open $::env(BREAKDOWN_OUT) w]
puts $out "power func TT $::env(BREAKDOWN_DEF)"
puts $out "spef $::env(BREAKDOWN_SPEF)"
puts $out "activity $::env(BREAKDOWN_ACTIVITY)"
puts $out "constraints $::env(BREAKDOWN_SDC)"

# ------------------------------------------------------------------------------
# Instances and pins
# ------------------------------------------------------------------------------
# Each instance gives its power and kind, and each connected signal pin its
# direction, net, clocks and activity. Kinds: macro, register, gate (an
# integrated clock gate), cell (any other cell) and physical (no signal pin).

set scene [sta::cmd_scene]
set gate_pattern $::env(BREAKDOWN_CLOCK_GATES)
set registers {}
puts $out "section instances"
foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set cell [get_property $instance ref_name]
    set pins {}
    set register 0
    foreach pin [get_pins -quiet -of_objects $instance] {
        set net [$pin net]
        if {$net eq "NULL" || [$pin is_pwr_gnd]} {
            continue
        }
        set port [get_property $pin lib_pin_name]
        set library_pin [$pin liberty_port]
        set register_clock 0
        if {$library_pin ne "NULL" && [get_property $library_pin is_register_clock]} {
            set register_clock 1
            set register 1
        }
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set activity [get_property $pin activity]
        lappend pins [list $port [get_property $pin direction] [get_full_name $net] $register_clock \
                          [expr {[llength $clocks] ? [join [lsort $clocks] +] : "-"}] {*}$activity]
    }
    set library_cell [$instance liberty_cell]
    if {![llength $pins]} {
        set kind physical
    } elseif {[get_property $instance is_macro] || ($library_cell ne "NULL" && [get_property $library_cell is_memory])} {
        set kind macro
    } elseif {[string match $gate_pattern $cell]} {
        set kind gate
    } elseif {$register} {
        set kind register
        lappend registers $instance
    } else {
        set kind cell
    }
    puts $out [join [list inst $name $cell $kind {*}[sta::instance_power $instance $scene]] \t]
    foreach pin $pins {
        puts $out [join [list pin {*}$pin] \t]
    }
}
puts $out "end instances"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

puts $out "section power"
with_output_to_variable report {
    report_power -digits 6
}
puts $out [string trimright $report]
puts $out "end power"

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------
# The timer gives no power per pin, so every register is taken twice more:
# with its clock pins at no toggles, and with its clock back and every other
# signal pin at no toggles. The second gives what the clock pins draw on
# every edge, the first what the data and scan inputs draw, and the rest of
# the internal power is the output's, which follows both the clock and the
# output's own toggles. Switching power is charged to each net's driver, so
# the clock nets' own switching stays with the tree.

# Every pin's activity is read before any is set, because a read after a
# change propagates the activity through the whole design again.
set clock_pins {}
set data_pins {}
foreach instance $registers {
    foreach pin [get_pins -of_objects $instance] {
        set library_pin [$pin liberty_port]
        if {[$pin net] eq "NULL" || [$pin is_pwr_gnd] || $library_pin eq "NULL"} {
            continue
        }
        if {[get_property $library_pin is_register_clock]} {
            lappend clock_pins $pin [get_property $pin activity]
        } else {
            lappend data_pins $pin [get_property $pin activity]
        }
    }
}

foreach {pin activity} $clock_pins {
    sta::set_power_pin_activity $pin 0.0 [lindex $activity 1]
}
puts $out "section quiet_clock"
foreach instance $registers {
    puts $out [join [list inst [get_full_name $instance] {*}[sta::instance_power $instance $scene]] \t]
}
puts $out "end quiet_clock"

foreach {pin activity} $clock_pins {
    sta::set_power_pin_activity $pin {*}[lrange $activity 0 1]
}
foreach {pin activity} $data_pins {
    sta::set_power_pin_activity $pin 0.0 [lindex $activity 1]
}
puts $out "section quiet_data"
foreach instance $registers {
    puts $out [join [list inst [get_full_name $instance] {*}[sta::instance_power $instance $scene]] \t]
}
puts $out "end quiet_data"
puts $out "done"
close $out
