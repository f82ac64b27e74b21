# ------------------------------------------------------------------------------
# scan_restitch.tcl : chain order along the clock trees
# ------------------------------------------------------------------------------

set restitch_block  [ord::get_db_block]
set restitch_clocks {core_clk pkt_clk odu_clk pclk}
set restitch_chains 16

source [file join [file dirname [info script]] scan_procs.tcl]

set flops [scan_domains $restitch_clocks domain]
first_stages $flops domain first_stage

# ------------------------------------------------------------------------------
# Order along each tree
# ------------------------------------------------------------------------------
# A hop whose two flops hang on the same last clock buffer sees no derate on
# the shared path once common-path pessimism is removed, so its hold margin is
# the flop's own. Each tree is walked depth first from its clock port, and the
# flops come out leaf by leaf, so that neighbours in a chain share the deepest
# buffer that they can. At every level the branches and the flops of a leaf
# are taken nearest first from where the walk stands.

proc distance {from inst} {
    lassign $from x y
    lassign [inst_centre $inst] u v
    return [expr {abs($u - $x) + abs($v - $y)}]
}

# Removes the cell nearest the position from the named list and returns it.
proc take_nearest {list_name position} {
    upvar $list_name cells
    set best 0
    set best_distance [distance $position [lindex $cells 0]]
    for {set index 1} {$index < [llength $cells]} {incr index} {
        set length [distance $position [lindex $cells $index]]
        if {$length < $best_distance} {
            set best $index
            set best_distance $length
        }
    }
    set inst [lindex $cells $best]
    set cells [lreplace $cells $best $best]
    return $inst
}

# Branches of a tree net: the cells that it clocks other than registers and
# macros, each with its scan flops below, and the scan flops on the net itself.
proc tree_walk {net clock position_name order_name} {
    upvar $position_name position $order_name order
    upvar #0 restitch_seen seen
    if {$net eq "NULL" || [info exists seen([$net getName])]} {
        return
    }
    set seen([$net getName]) 1
    set leaves {}
    set branches {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend leaves $inst
            }
            continue
        }
        if {[regexp {^DLL} [[$inst getMaster] getName]]} {
            continue
        }
        lappend branches $inst
    }

    while {[llength $leaves]} {
        set inst [take_nearest leaves $position]
        lappend order $inst
        set position [inst_centre $inst]
    }

    while {[llength $branches]} {
        set inst [take_nearest branches $position]
        foreach out [output_terms $inst] {
            tree_walk [$out getNet] $clock position order
        }
    }
}

array unset ordered
foreach clock $restitch_clocks {
    array unset ::restitch_seen
    set walked {}
    set core [$restitch_block getCoreArea]
    set position [list [$core xMin] [$core yMin]]
    tree_walk [[$restitch_block findBTerm $clock] getNet] $clock position walked
    set ordered($clock) {}
    foreach inst $walked {
        if {$domain([$inst getName]) eq $clock} {
            lappend ordered($clock) $inst
        }
    }
}

set walked_count 0
foreach clock $restitch_clocks {
    incr walked_count [llength $ordered($clock)]
}
if {$walked_count != [llength $flops]} {
    error "scan restitch: the trees reach $walked_count of [llength $flops] scan flops"
}

# The domains follow each other as at placement: pkt, core, pclk, core, odu.
# core_clk is split between two leaves nearest its half.
set core_flops $ordered(core_clk)
set core_half [expr {[llength $core_flops] / 2}]
set split $core_half
proc leaf_of {inst} {
    return [[net_driver [[pin_of $inst CLK] getNet]] getInst]
}
for {set offset 0} {$offset < 32} {incr offset} {
    set below [expr {$core_half - $offset}]
    set above [expr {$core_half + $offset}]
    if {[leaf_of [lindex $core_flops [expr {$below - 1}]]] ne [leaf_of [lindex $core_flops $below]]} {
        set split $below
        break
    }
    if {[leaf_of [lindex $core_flops [expr {$above - 1}]]] ne [leaf_of [lindex $core_flops $above]]} {
        set split $above
        break
    }
}
set order [concat $ordered(pkt_clk) \
                  [lrange $core_flops 0 [expr {$split - 1}]] \
                  $ordered(pclk) \
                  [lrange $core_flops $split end] \
                  $ordered(odu_clk)]
set chains [cut_chains $restitch_chains]

# ------------------------------------------------------------------------------
# Old chains
# ------------------------------------------------------------------------------
# Every scan input, lockup latch and scan output buffer input comes off its
# net. Buffers that the placement repair put on the old chain nets, and that
# then drive nothing, are removed with their nets.

set freed {}
proc free_net {iterm} {
    upvar freed freed
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        lappend freed [$net getName]
        $iterm disconnect
    }
}
foreach inst $flops {
    free_net [pin_of $inst SI]
}
# A chain starts behind the buffer that the scan input port drives, and ends
# at the input of the cell that drives the scan output port.
proc chain_head {chain} {
    set loads [net_loads [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
    if {[llength $loads] != 1} {
        error "scan restitch: scan_in\[$chain\] drives [llength $loads] cells, not one buffer"
    }
    return [[lindex [output_terms [[lindex $loads 0] getInst]] 0] getNet]
}
proc chain_tail {chain} {
    set driver [net_driver [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "scan restitch: scan_out\[$chain\] is not driven by a buffer"
    }
    return [pin_of [$driver getInst] A]
}
set tails {}
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
    lappend tails [chain_tail $chain]
    free_net [lindex $tails end]
}
set old_lockups 0
foreach inst [$restitch_block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                free_net $iterm
            }
        }
        odb::dbInst_destroy $inst
        incr old_lockups
    }
}

set removed_cells 0
while {[llength $freed]} {
    set net [$restitch_block findNet [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            free_net $iterm
        }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# A lockup latch stands beside the last flop of a domain and hangs on that
# flop's own clock net, so that it shares the flop's last buffer.

set lockups 0
set report {}
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
    lassign [lindex $chains $chain] start stop
    [lindex $tails $chain] connect [stitch_chain $chain $start $stop [chain_head $chain]]
}
global_connect

write_chain_report $::env(REPORTS_DIR)/scan_chains_restitched.rpt $report

set shared 0
foreach range $chains {
    lassign $range start stop
    for {set position $start} {$position < $stop} {incr position} {
        set here [lindex $order $position]
        set next [lindex $order [expr {$position + 1}]]
        if {$domain([$here getName]) eq $domain([$next getName]) && [leaf_of $here] eq [leaf_of $next]} {
            incr shared
        }
    }
}

set hops [expr {[llength $flops] - $restitch_chains - $lockups}]
puts "scan restitch: [llength $flops] flops in $restitch_chains chains of\
      [tcl::mathfunc::min {*}[lmap chain $chains {expr {[lindex $chain 1] - [lindex $chain 0] + 1}}]] to\
      [tcl::mathfunc::max {*}[lmap chain $chains {expr {[lindex $chain 1] - [lindex $chain 0] + 1}}]],\
      $lockups lockup latches (was $old_lockups), $shared of $hops hops on one last buffer,\
      $removed_cells chain buffers removed"
