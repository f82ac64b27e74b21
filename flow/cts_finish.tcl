# ------------------------------------------------------------------------------
# cts_finish.tcl : macro clocks, common insertion delay and repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set functional_clocks {core_clk pkt_clk odu_clk pclk}
set macro_offset      50.0
set macro_reach       50.0
set clock_buffer      BUFx4_ASAP7_75t_L
set pad_buffer        BUFx4_ASAP7_75t_L

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Arrival helpers
# ------------------------------------------------------------------------------

# Rising arrival of a clock at a pin in one corner, midway between its early
# and late values, so that the derates drop out.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc mean_arrival {pins clock scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock $scene]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    set name [[$iterm getMTerm] getName]
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == $name"]
}

# The net that a functional clock's tree grows from: the output of its clock
# mux, found from the clock port through any buffers ahead of it.
proc tree_root {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "cts finish: $clock reaches [llength $loads] cells ahead of its clock mux"
        }
        set inst [[lindex $loads 0] getInst]
        set net [[output_iterm $inst] getNet]
        if {![is_buffer $inst]} {
            return $net
        }
    }
    error "cts finish: no clock mux found behind $clock"
}

# Buffers of a tree, found from its root through buffers alone.
proc tree_buffers {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend found $inst
                lappend pending [[output_iterm $inst] getNet]
            }
        }
    }
    return $found
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each macro clock pin gets a buffer beside it, fed from the tree buffer of
# its domain whose arrival there comes closest to macro_offset ahead of the
# registers that launch the macro's inputs on that clock. The offset carries
# most of the macro's hold requirement.

set hung 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name clock
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set cell  [get_cells [$inst getName]]

    switch -- $pin_name {
        clk     { set pattern * }
        wclk    { set pattern w* }
        rclk    { set pattern r* }
        default { error "cts finish: no inputs known for macro clock pin $pin_name" }
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input && name =~ $pattern && name != $pin_name"]
    set launch {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $start is_register_clock]
            && $clock in [lmap c [get_property $start clocks] {get_name $c}]} {
            lappend launch $start
        }
    }
    if {![llength $launch]} {
        error "cts finish: no $clock register launches the inputs of $inst_name/$pin_name"
    }
    set launch_arrival [mean_arrival $launch $clock slow]
    set target [expr {$launch_arrival - $macro_offset}]

    set root [tree_root $clock]
    lassign [centre [$iterm getBBox]] pin_x pin_y

    # Candidates are the tree's buffers near the pin, with the arrival at
    # their outputs and their distance to it. A far one would load its net
    # with a long wire and slow the registers behind it. Each try is timed in
    # place, and the delay per micron that the tries show ranks the next.
    set candidates {}
    foreach candidate [tree_buffers $root] {
        lassign [centre [$candidate getBBox]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $macro_reach} {
            continue
        }
        set arrival [clock_arrival [sta_pin [output_iterm $candidate]] $clock slow]
        if {$arrival ne ""} {
            lappend candidates [list $candidate $arrival $distance]
        }
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "macro_clock_buffer_$hung"]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_net_$hung"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set per_micron 0.4
    set buffer_delay 15.0
    set best {}
    set widened 0
    for {set try 0} {$try < 14} {incr try} {
        # A shallow tree may have no buffer near the pin early enough: once
        # the near ones are tried, the far ones are tried too.
        if {!$widened && ($try == 8 || ![llength $candidates])} {
            if {[llength $best] && [lindex $best 0] <= $macro_offset / 2} {
                break
            }
            set widened 1
            foreach candidate [tree_buffers $root] {
                lassign [centre [$candidate getBBox]] x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                if {$distance > $macro_reach} {
                    set arrival [clock_arrival [sta_pin [output_iterm $candidate]] $clock slow]
                    if {$arrival ne ""} {
                        lappend candidates [list $candidate $arrival $distance]
                    }
                }
            }
        }
        if {![llength $candidates]} {
            break
        }
        set ranked [lsort -real -index 0 [lmap entry $candidates {
            lassign $entry candidate arrival distance
            list [expr {abs($arrival + $buffer_delay + $per_micron * $distance - $target)}] $entry
        }]]
        lassign [lindex $ranked 0 1] candidate arrival distance
        set candidates [lsearch -all -inline -not -exact -index 0 $candidates $candidate]
        [$buffer findITerm A] connect [[output_iterm $candidate] getNet]
        estimate_parasitics -placement
        set pin_arrival [clock_arrival [sta_pin $iterm] $clock slow]
        set error [expr {abs($pin_arrival - $target)}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $candidate $pin_arrival]
        }
        if {$error < 5.0} {
            break
        }
        if {$distance > 5.0} {
            set per_micron [expr {max(0.05, ($pin_arrival - $arrival - $buffer_delay) / $distance)}]
        }
    }
    if {![llength $best]} {
        error "cts finish: no tree buffer found for $inst_name/$pin_name"
    }
    lassign $best error candidate pin_arrival
    [$buffer findITerm A] connect [[output_iterm $candidate] getNet]
    puts [format "cts finish: %s/%s on %s from %s, arrival %.1f ps, launch %.1f ps, offset %.1f ps" \
        $inst_name $pin_name $clock [$candidate getName] $pin_arrival $launch_arrival \
        [expr {$launch_arrival - $pin_arrival}]]
    incr hung
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Common insertion delay
# ------------------------------------------------------------------------------
# In shift every functional tree is clocked by scan_clk, and every crossing
# between two trees is a hold path. The trees' mean arrivals from scan_clk
# are evened out by buffers between the clock mux and the tree, at SS; FF
# follows, since tree and padding are built of the same cells.

set sample_pins {}
foreach clock $functional_clocks {
    set pins [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "is_clock"]
    set step [expr {max(1, [llength $pins] / 400)}]
    set sample($clock) {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample($clock) [lindex $pins $index]
    }
}

proc shift_arrivals {clocks scene} {
    upvar sample sample
    set arrivals {}
    foreach clock $clocks {
        lappend arrivals $clock [mean_arrival $sample($clock) scan_clk $scene]
    }
    return $arrivals
}

# The latest tree sets the aim and is never padded, so the aim cannot creep.
# Every other tree gets as many pads as its gap to the aim holds, rounded; the
# delay of a pad is then measured and the next round corrects what is left.
array set shift_arrival [shift_arrivals $functional_clocks slow]
set aim [tcl::mathfunc::max {*}[lmap clock $functional_clocks {set shift_arrival($clock)}]]
set pad_delay 15.0
for {set round 0} {$round < 4} {incr round} {
    puts [format "cts finish: balance round %d, aim %.1f, %s" $round $aim \
        [join [lmap clock $functional_clocks {format "%s %.1f" $clock $shift_arrival($clock)}] ", "]]
    set padded {}
    foreach clock $functional_clocks {
        set pads [expr {int(round(($aim - $shift_arrival($clock)) / $pad_delay))}]
        if {$pads < 1} {
            continue
        }
        set root [tree_root $clock]
        lassign [centre [[[driver_iterm $root] getInst] getBBox]] x y
        for {set pad 0} {$pad < $pads} {incr pad} {
            insert_buffer -net [[tree_root $clock] getName] -buffer_cell $pad_buffer \
                -buffer_name "${clock}_pad_${round}_$pad" -net_name "${clock}_pad_net_${round}_$pad" \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        lappend padded $clock $pads $shift_arrival($clock)
    }
    if {![llength $padded]} {
        break
    }
    estimate_parasitics -placement
    array set shift_arrival [shift_arrivals $functional_clocks slow]
    set measured {}
    foreach {clock pads before} $padded {
        lappend measured [expr {($shift_arrival($clock) - $before) / $pads}]
    }
    set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
}

foreach scene {slow fast} {
    array set shift_arrival [shift_arrivals $functional_clocks $scene]
    set values [lmap clock $functional_clocks {set shift_arrival($clock)}]
    puts [format "cts finish: %s shift arrivals %s, spread %.1f ps" $scene \
        [join [lmap clock $functional_clocks {format "%s %.1f" $clock $shift_arrival($clock)}] ", "] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# ------------------------------------------------------------------------------
# Constraints after the trees
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers once the
# trees stand, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock wiring rule
# ------------------------------------------------------------------------------

# The rule goes on the trunks, the clock nets that reach no register or
# macro, which are also the nets held to M5 to M7. The leaf nets run down to
# the registers' pins and keep the plain rule, where they would crowd M6.
create_ndr -name clock_double -width {M5 *2 M6 *2 M7 *2} -spacing {M5 *2 M6 *2 M7 *2}
set trunks 0
set pending [lmap port {core_clk pkt_clk odu_clk pclk scan_clk} {[$block findBTerm $port] getNet}]
array set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getName])]} {
        continue
    }
    set seen([$net getName]) 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
            set leaf 1
            continue
        }
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
    if {!$leaf && [llength [$net getBTerms]] == 0} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr trunks
    }
}
puts "cts finish: $trunks clock trunk nets on the double rule"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
