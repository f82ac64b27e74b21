# ------------------------------------------------------------------------------
# cts_finish.tcl : macro clocks, common insertion delay and repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set functional_clocks {core_clk pkt_clk odu_clk pclk}
set macro_offset      50.0
set macro_reach       50.0
set macro_far_limit   100.0
set clock_buffer      BUFx4_ASAP7_75t_L
set series_delay      15.0
set pad_buffer        BUFx4_ASAP7_75t_L

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_procs.tcl]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each macro clock pin gets a buffer beside it, fed from a net of its domain's
# tree whose arrival there comes closest to macro_offset ahead of the
# registers that launch the macro's inputs on that clock. The tree's root net,
# behind the clock mux, is a candidate too, since a shallow tree has no
# buffer early enough. Where even the best net leaves the pin early by more
# than half a buffer, buffers in series make up the rest. The offset carries
# most of the macro's hold requirement.

# Nets of a tree that a macro buffer may hang on: the root and each tree
# buffer's output, with the arrival at its driver.
proc tap_candidates {root clock} {
    set candidates {}
    set drivers [list [driver_iterm $root]]
    foreach buffer [tree_buffers $root] {
        lappend drivers [output_iterm $buffer]
    }
    foreach driver $drivers {
        set arrival [clock_arrival [sta_pin $driver] $clock slow]
        if {$arrival ne ""} {
            lassign [centre [[$driver getInst] getBBox]] x y
            lappend candidates [list [$driver getNet] $arrival $x $y]
        }
    }
    return $candidates
}

# Delay from a tap's driver to the macro pin, fitted to the tries so far as
# a fixed part and a part per micron. The fixed part is the buffer with the
# macro pin and the tap net's slew, which came to about 70 ps at SS in
# c12-route-9, where a fixed 15 ps had ranked far taps out.
proc tap_delay_model {tries} {
    set fixed 15.0
    set per_micron 0.4
    if {![llength $tries]} {
        return [list $fixed $per_micron]
    }
    set count [llength $tries]
    set sum_d 0.0
    set sum_t 0.0
    foreach try $tries {
        lassign $try distance delay
        set sum_d [expr {$sum_d + $distance}]
        set sum_t [expr {$sum_t + $delay}]
    }
    set mean_d [expr {$sum_d / $count}]
    set mean_t [expr {$sum_t / $count}]
    set spread 0.0
    set covariance 0.0
    foreach try $tries {
        lassign $try distance delay
        set spread [expr {$spread + ($distance - $mean_d) ** 2}]
        set covariance [expr {$covariance + ($distance - $mean_d) * ($delay - $mean_t)}]
    }
    if {$count > 1 && $spread > 25.0 * $count} {
        set per_micron [expr {min(2.0, max(0.05, $covariance / $spread))}]
    }
    set fixed [expr {max(5.0, $mean_t - $per_micron * $mean_d)}]
    return [list $fixed $per_micron]
}

# Candidates ranked by how far the model puts the pin from the aim
proc rank_taps {candidates fixed per_micron target} {
    return [lsort -real -index 0 [lmap candidate $candidates {
        lassign $candidate tap arrival distance
        list [expr {abs($arrival + $fixed + $per_micron * $distance - $target)}] $candidate
    }]]
}

proc place_tap_buffer {buffer tap distance reach near_x near_y} {
    if {$distance > $reach} {
        lassign [centre [[[driver_iterm $tap] getInst] getBBox]] x y
        $buffer setLocation $x $y
    } else {
        $buffer setLocation $near_x $near_y
    }
}

set hung 0
set series_buffers 0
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
    lassign [centre [$iterm getBBox]] pin_x pin_y

    # Candidates near the pin come first, since a far one would load its net
    # with a long wire and slow the registers behind it. Each try is timed in
    # place, and the delay model fitted to the tries ranks the next.
    #
    # Nets beyond macro_far_limit are tried last. Placement prices a macro's
    # own long wire at M5's resistance, and routing gives it much less: a
    # pin hung 148 um from its tap came out 75 ps earlier at global route and
    # 116 ps ahead of the latest register after the trim (c12-route-9). Such
    # a net is taken only where every nearer one leaves the pin a whole
    # offset from its aim.
    set near {}
    set far {}
    set farthest {}
    foreach candidate [tap_candidates [tree_root $clock] $clock] {
        lassign $candidate net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $macro_far_limit} {
            lappend farthest [list $net $arrival $distance]
        } elseif {$distance > $macro_reach} {
            lappend far [list $net $arrival $distance]
        } else {
            lappend near [list $net $arrival $distance]
        }
    }

    # The buffer stands beside the pin for a near net. For a far net it
    # stands beside the net's driver, so that the long wire is the macro's
    # own and the tree's net gains only a pin: a far tap once slowed a whole
    # tree by 50 ps.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "macro_clock_buffer_$hung"]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set near_x [expr {$pin_x + $side * 2 * $dbu}]
    $buffer setLocation $near_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_net_$hung"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set tries {}
    set best {}
    set candidates $near
    set stage 0
    set searching 1
    for {set try 0} {$searching && $try < 18} {incr try} {
        lassign [tap_delay_model $tries] fixed_delay per_micron
        set ranked [rank_taps $candidates $fixed_delay $per_micron $target]

        # The far ones join once the near ones are tried, or none is near,
        # or once the tries show that no near one can come within half the
        # offset of the aim or beat the best pin. The nets beyond the far
        # limit join last, and only while the best pin still misses the aim
        # by the whole offset.
        while {$stage < 2 && (![llength $ranked] || $try == 8 * ($stage + 1)
                              || ([llength $tries] && [lindex $ranked 0 0] > $macro_offset / 2)
                              || ([llength $best] && [lindex $ranked 0 0] >= [lindex $best 0]))} {
            set enough [expr {$stage == 0 ? $macro_offset / 2 : $macro_offset}]
            if {[llength $best] && [lindex $best 0] <= $enough} {
                set searching 0
                break
            }
            incr stage
            set candidates [concat $candidates [expr {$stage == 1 ? $far : $farthest}]]
            set ranked [rank_taps $candidates $fixed_delay $per_micron $target]
        }
        if {!$searching || ![llength $ranked]} {
            break
        }

        # The search ends when the model expects no net left to beat the best.
        if {[llength $best] && [lindex $ranked 0 0] >= [lindex $best 0]} {
            break
        }
        lassign [lindex $ranked 0 1] tap arrival distance
        set candidates [lsearch -all -inline -not -exact -index 0 $candidates $tap]
        place_tap_buffer $buffer $tap $distance $macro_reach $near_x $pin_y
        [$buffer findITerm A] connect $tap
        estimate_parasitics -placement
        set pin_arrival [clock_arrival [sta_pin $iterm] $clock slow]
        set error [expr {abs($pin_arrival - $target)}]
        puts [format "cts finish:   try %s, %.1f um away, tap %.1f ps, pin %.1f ps, aim %.1f ps" \
            [$tap getName] $distance $arrival $pin_arrival $target]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $tap $pin_arrival $distance]
        }
        if {$error < 5.0} {
            break
        }
        lappend tries [list $distance [expr {$pin_arrival - $arrival}]]
    }
    if {![llength $best]} {
        error "cts finish: no tree net found for $inst_name/$pin_name"
    }
    lassign $best error tap pin_arrival distance
    place_tap_buffer $buffer $tap $distance $macro_reach $near_x $pin_y
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set pin_arrival [clock_arrival [sta_pin $iterm] $clock slow]

    # An early pin gets buffers in series behind its own, one at a time.
    for {set extra 0} {$extra < 4 && $target - $pin_arrival > $series_delay / 2} {incr extra} {
        insert_buffer -net macro_clock_net_$hung -buffer_cell $clock_buffer \
            -buffer_name "macro_clock_series_${hung}_$extra" -net_name "macro_clock_net_${hung}_$extra" \
            -location [list [expr {($pin_x + $side * 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        estimate_parasitics -placement
        set pin_arrival [clock_arrival [sta_pin $iterm] $clock slow]
        incr series_buffers
    }
    puts [format "cts finish: %s/%s on %s from %s, arrival %.1f ps, launch %.1f ps, offset %.1f ps, %d in series" \
        $inst_name $pin_name $clock [$tap getName] $pin_arrival $launch_arrival \
        [expr {$launch_arrival - $pin_arrival}] $extra]
    incr hung
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Common insertion delay
# ------------------------------------------------------------------------------
# In shift every functional tree is clocked by scan_clk, and every crossing
# between two trees is a hold path. The trees' mean arrivals from scan_clk
# are evened out by buffers between the clock mux and the tree, at SS; FF
# follows, since tree and padding are built of the same cells. The trim stage
# on the routed database evens out what routing changes.

set samples [tree_samples $functional_clocks 400]

# The latest tree sets the aim and is never padded, so the aim cannot creep.
# Every other tree gets as many pads as its gap to the aim holds, rounded
# down, so that no tree passes the aim; the delay of a pad is then measured
# and the next round corrects what is left.
array set shift_arrival [shift_arrivals $samples slow]
set aim [tcl::mathfunc::max {*}[lmap clock $functional_clocks {set shift_arrival($clock)}]]
set pad_delay 22.0
for {set round 0} {$round < 4} {incr round} {
    puts [format "cts finish: balance round %d, aim %.1f, %s" $round $aim \
        [join [lmap clock $functional_clocks {format "%s %.1f" $clock $shift_arrival($clock)}] ", "]]
    set padded {}
    foreach clock $functional_clocks {
        set pads [expr {int(floor(($aim - $shift_arrival($clock)) / $pad_delay + 0.25))}]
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
    array set shift_arrival [shift_arrivals $samples slow]
    set measured {}
    foreach {clock pads before} $padded {
        lappend measured [expr {($shift_arrival($clock) - $before) / $pads}]
    }
    set pad_delay [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
}

foreach scene {slow fast} {
    array set shift_arrival [shift_arrivals $samples $scene]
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
# Scan chains
# ------------------------------------------------------------------------------

# The chains are stitched again along the trees before any hold repair, so
# that the repair and the triage time the new hops. The new chain nets can
# run long, and a new lockup latch stands on its flop until legalized.
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The layout tool's own repair settings come from its make include.
foreach hook $::env(FLOW_TOOL_HOOKS) {
    source $hook
}

# The trees as they stand before the first repair are kept, so that the hold
# triage can time each repaired endpoint before and after.
write_db $::env(RESULTS_DIR)/4_cts_unrepaired.odb
set ::repair_setup_db    4_cts_setup.odb
set ::repair_parasitics placement
source [file join [file dirname [info script]] repair_split.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
