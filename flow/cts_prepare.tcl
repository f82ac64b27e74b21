# ------------------------------------------------------------------------------
# cts_prepare.tcl : clock wire values and macro clock pins off
# ------------------------------------------------------------------------------

# Clock wires are estimated as M5, where their trunks are routed. The
# platform's clock value has more than twice M5's resistance.
set_wire_rc -clock -layer M5

# Every macro clock pin is taken off its net, so that the tree builder does
# not give the macros a tree of their own clocked ahead of the registers.
# cts_finish.tcl hangs each pin on its domain's register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set pin  [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
        if {$pin eq "" || !([get_property $pin is_clock] || [get_property $pin is_register_clock])} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set functional [lsearch -all -inline -not $clocks scan_clk]
        if {[llength $functional] != 1} {
            error "cts prepare: [get_full_name $pin] is on clocks {$clocks}, not on one functional clock"
        }
        lappend ::macro_clock_pins [list [$inst getName] $name [lindex $functional 0]]
        $iterm disconnect
    }
}
puts "cts prepare: [llength $::macro_clock_pins] macro clock pins taken off their nets"
