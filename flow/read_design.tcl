# ------------------------------------------------------------------------------
# read_design.tcl : read back the netlist, parasitics and one mode's SDC
# ------------------------------------------------------------------------------

# The layout tool's own timer settings come from its make include, so that
# the sessions time as sign-off does.
foreach hook $::env(VIEW_TOOL_HOOKS) {
    source $hook
}

foreach lef $::env(READ_LEFS) {
    read_lef $lef
}
foreach library $::env(READ_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_DESIGN)
puts "read back: netlist [file tail $::env(READ_NETLIST)], [llength [get_cells *]] instances,\
    [llength [get_ports *]] ports"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A net that no pin loads has no wire and so no parasitics; every other driver
# must be annotated. The unread inputs are drivers of such nets.

read_spef $::env(READ_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set open 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr missing
    } else {
        incr open
    }
}
if {$missing || ![regexp {Found 0 partially} $annotation]} {
    error "read back: $missing loaded drivers without parasitics in [file tail $::env(READ_SPEF)]"
}
puts "read back: parasitics [file tail $::env(READ_SPEF)], every loaded driver annotated,\
    $open drivers of unloaded nets without wires"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc $::env(READ_SDC)
with_output_to_variable gaps {check_setup -verbose}
set found [format "worst setup %.2f, hold %.2f\n%s" [worst_slack -max] [worst_slack -min] [string trim $gaps]]
set stream [open $::env(READ_EXPECT)]
set expected [string trim [read $stream]]
close $stream
if {$found ne $expected} {
    puts "read back: the layout's session gave\n$expected\nand the netlist's gives\n$found"
    error "read back: [file tail $::env(READ_SDC)] constrains the netlist otherwise than its source"
}
puts "read back: constraints [file tail $::env(READ_SDC)], clocks [lsort [lmap clock [all_clocks] {get_name $clock}]],\
    [lindex [split $found "\n"] 0] as in the layout's session"
