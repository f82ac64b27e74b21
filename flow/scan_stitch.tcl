# ------------------------------------------------------------------------------
# scan_stitch.tcl : stitch 16 scan chains by placement location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count       16
set functional_clocks {core_clk pkt_clk odu_clk pclk}
set band_height       10.8
set tree_fanout       24
set buffer_master     [$db findMaster BUFx4_ASAP7_75t_L]
set dbu               [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_procs.tcl]

set flops [scan_domains $functional_clocks domain]
first_stages $flops domain first_stage

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Domains follow each other, so a chain changes clock only at a domain
# boundary. The sequence pkt, core, pclk, core, odu makes every boundary a
# pair of clocks that already cross in the function, so the functional mode's
# crossing bounds also cover the lockup latches. Inside a domain the flops are
# taken in horizontal bands, west to east and back; core_clk's two parts are
# its south and north halves.

set band [expr {round($band_height * $dbu)}]
array unset ordered
foreach clock $functional_clocks {
    set keyed {}
    foreach inst $flops {
        if {$domain([$inst getName]) ne $clock} {
            continue
        }
        lassign [inst_centre $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered($clock) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set core_half [expr {[llength $ordered(core_clk)] / 2}]
set order [concat $ordered(pkt_clk) \
                  [lrange $ordered(core_clk) 0 [expr {$core_half - 1}]] \
                  $ordered(pclk) \
                  [lrange $ordered(core_clk) $core_half end] \
                  $ordered(odu_clk)]

set total  [llength $order]
set chains [cut_chains $chain_count]

# ------------------------------------------------------------------------------
# Port cells
# ------------------------------------------------------------------------------

# Frees a port net from whatever drove it (the tie cells of unused scan
# outputs), removing cells that then drive nothing.
proc drives_nothing {inst} {
    foreach out [output_terms $inst] {
        if {[$out getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc free_port_net {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    $driver disconnect
    if {![drives_nothing $inst]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach upstream $inputs {
        if {![llength [net_loads $upstream]] && ![llength [$upstream getBTerms]]} {
            free_port_net $upstream
            odb::dbNet_destroy $upstream
        }
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $port connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set lockups 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] start stop

    set in_net [port_net "scan_in\[$chain\]"]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_buffer [new_cell $buffer_master "scan_in_buffer_$chain" [term_centre $in_port]]
    [pin_of $in_buffer A] connect $in_net
    set serial [new_net "scan_in_buffered_$chain"]
    [pin_of $in_buffer Y] connect $serial

    set serial [stitch_chain $chain $start $stop $serial]

    set out_net [port_net "scan_out\[$chain\]"]
    free_port_net $out_net
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_buffer [new_cell $buffer_master "scan_out_buffer_$chain" [term_centre $out_port]]
    [pin_of $out_buffer A] connect $serial
    [pin_of $out_buffer Y] connect $out_net
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Every SE pin joins the loads that scan_en already has (clock-gate test
# enables and memory enables). The loads are split by location into groups of
# at most tree_fanout, each behind a buffer at its centre, level by level.

set enable_net [port_net scan_en]
set enable_loads [net_loads $enable_net]
foreach inst $flops {
    lappend enable_loads [pin_of $inst SE]
}
foreach iterm $enable_loads {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
}

proc split_groups {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                   [split_groups [lrange $sorted $half end] $fanout]]
}

set level_items [lmap iterm $enable_loads {concat [list $iterm] [term_centre $iterm]}]
set tree_cells 0
while {[llength $level_items] > 1} {
    set next_items {}
    foreach group [split_groups $level_items $tree_fanout] {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set location [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                           [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        set buffer [new_cell $buffer_master "scan_en_buffer_$tree_cells" $location]
        set net [new_net "scan_en_tree_$tree_cells"]
        [pin_of $buffer Y] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next_items [concat [list [pin_of $buffer A]] $location]
        incr tree_cells
    }
    set level_items $next_items
}
[lindex $level_items 0 0] connect $enable_net

global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

write_chain_report $::env(REPORTS_DIR)/scan_chains.rpt $report

for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] start stop
    puts "scan stitch: chain $chain has [expr {$stop - $start + 1}] flops"
}
puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches,\
      $tree_cells scan_en buffers, [array size first_stage] synchronizer first stages kept off chain ends"
