# ------------------------------------------------------------------------------
# port_buffers.tcl : input buffers restored and held after repair
# ------------------------------------------------------------------------------
# Timing repair removes buffers, the port buffers included, and left one
# reset port driving its synchronizer flops directly. Every input port whose
# net reaches a cell other than a buffer gets a buffer again, and every input
# port buffer is then marked dont_touch so that the repairs of later stages
# keep it. Clock ports are left to the clock tree.

set port_block     [ord::get_db_block]
set port_buffer    BUFx4_ASAP7_75t_L
set clock_ports    {core_clk pkt_clk odu_clk pclk scan_clk}
set ports_buffered 0

foreach port [$port_block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || $name in $clock_ports || [$port getNet] eq "NULL"} {
        continue
    }
    set net [$port getNet]
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {$unbuffered} {
        regsub -all {[^A-Za-z0-9_]} $name _ base
        insert_buffer -net [$net getName] -buffer_cell $port_buffer \
            -buffer_name "port_buffer_$base" -net_name "port_buffered_$base"
        incr ports_buffered
    }
}

# Hold port buffers
set ports_held 0
foreach port [$port_block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports || [$port getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        [[lindex $loads 0] getInst] setDoNotTouch 1
        incr ports_held
    }
}
puts "port buffers: $ports_buffered inserted, $ports_held held"
