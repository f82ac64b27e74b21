# ------------------------------------------------------------------------------
# clock_trim.tcl : threshold-voltage trim of the clock trees after routing
# ------------------------------------------------------------------------------
# The tree stage evens out the four trees and hangs the macro clock pins with
# placement's wire estimates. Routing moves the trees by different amounts
# (route-10: the odu tree came out 24 ps after the pkt tree in shift, and a
# register file's clock pin 87 ps ahead of the core tree's latest register).
# This stage times the routed database with extracted parasitics and swaps
# clock cells between LVT, RVT and SLVT. The three share a footprint and pin
# shapes, so no placement or wire changes: the trim is an ECO of masters only.
#
# Trimmed cells, each on one tree alone:
#   * the tree's trunk: its pads and the buffers from the clock mux to the
#     first branch, which move all of the tree's registers alike;
#   * the scan_clk buffer that feeds the tree's clock mux alone, which moves
#     the tree in shift only;
#   * the buffers between a macro clock pin and the tree, which move that pin.

source [file join [file dirname [info script]] clock_procs.tcl]

define_corners slow fast
foreach library $::env(TRIM_SLOW_LIBERTY) {
    read_liberty -corner slow $library
}
foreach library $::env(TRIM_FAST_LIBERTY) {
    read_liberty -corner fast $library
}
read_db $::env(TRIM_IN)
source [file join [file dirname [info script]] layer_rc.tcl]

# Shift is where all four trees share one clock and every crossing between
# them is a hold path. Below its mux a tree is the same in both modes.
set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TRIM_REPORT).spef
read_spef $::env(TRIM_REPORT).spef

set block            [ord::get_db_block]
set functional_clocks {core_clk pkt_clk odu_clk pclk}
set spread_goal      10.0
set skew_goal        70.0
set report           [open $::env(TRIM_REPORT) w]

proc note {text} {
    puts "clock trim: $text"
    puts $::report $text
}

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------
# Slowest first. A cell whose master has no twin in a flavour stays as it is.

set flavours {R L SL}

proc flavour {inst} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        return $flavour
    }
    return ""
}

proc twin {inst flavour} {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" name
    return [[ord::get_db] findMaster $name]
}

# One step slower (+1) or faster (-1), or NULL where none is left.
proc step_master {inst direction} {
    set index [lsearch -exact $::flavours [flavour $inst]]
    if {$index < 0} {
        return NULL
    }
    set next [expr {$index - $direction}]
    if {$next < 0 || $next >= [llength $::flavours]} {
        return NULL
    }
    return [twin $inst [lindex $::flavours $next]]
}

proc swap {inst master} {
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [get_lib_cells [$master getName]]
}

# ------------------------------------------------------------------------------
# Trim cells of each tree
# ------------------------------------------------------------------------------

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

# Trunk: from the root net through buffers while a net has one load.
proc trunk_cells {clock} {
    set cells {}
    set net [tree_root $clock]
    while {1} {
        set load [single_load $net]
        if {$load eq "NULL" || ![is_buffer [$load getInst]]} {
            break
        }
        lappend cells [$load getInst]
        set net [[output_iterm [$load getInst]] getNet]
    }
    # The buffer that drives the first branch moves every register too.
    set driver [driver_iterm $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [lsearch -exact $cells [$driver getInst]] < 0} {
        lappend cells [$driver getInst]
    }
    return $cells
}

# scan_clk buffers that feed this tree's clock mux and nothing else.
proc scan_feed_cells {clock} {
    set mux [[driver_iterm [tree_root $clock]] getInst]
    set cells {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set chain {}
        set net [$iterm getNet]
        set reached ""
        set shared 0
        for {set depth 0} {$depth < 16} {incr depth} {
            if {[llength [$net getBTerms]]} {
                set reached [[lindex [$net getBTerms] 0] getName]
                break
            }
            set driver [driver_iterm $net]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                break
            }
            # Past the first net with other loads the buffers are shared.
            if {[single_load $net] eq "NULL"} {
                set shared 1
            }
            if {!$shared} {
                lappend chain [$driver getInst]
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$reached eq "scan_clk"} {
            set cells [concat $cells $chain]
        }
    }
    return $cells
}

set samples [tree_samples $functional_clocks 200]
array set trim_cells {}
foreach {clock sample} $samples {
    set trim_cells($clock) [concat [trunk_cells $clock] [scan_feed_cells $clock]]
    note "$clock: [llength $trim_cells($clock)] trim cells: [join [lmap inst $trim_cells($clock) {
        format %s:%s [$inst getName] [flavour $inst]}] {, }]"
}

# ------------------------------------------------------------------------------
# Spread of the four trees in shift, at SS and FF
# ------------------------------------------------------------------------------

proc tree_mean {clock scene} {
    return [mean_arrival [dict get $::samples $clock] scan_clk $scene]
}

proc spread {means} {
    set values [dict values $means]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc measure_all {} {
    set result {}
    foreach scene {slow fast} {
        set means {}
        foreach clock $::functional_clocks {
            dict set means $clock [tree_mean $clock $scene]
        }
        dict set result $scene $means
    }
    return $result
}

proc objective {result} {
    return [expr {max([spread [dict get $result slow]], [spread [dict get $result fast]])}]
}

proc describe {result} {
    set parts {}
    foreach scene {slow fast} {
        set means [dict get $result $scene]
        lappend parts [format "%s spread %.1f (%s)" $scene [spread $means] \
            [join [lmap clock $::functional_clocks {format "%s %.1f" $clock [dict get $means $clock]}] ", "]]
    }
    return [join $parts "; "]
}

set state [measure_all]
note "before: [describe $state]"

for {set move 0} {$move < 24 && [objective $state] > $spread_goal} {incr move} {
    # The latest tree at SS may get faster, the earliest slower. Each swap is
    # timed, only its own tree moves, and the best one stays.
    set slow_means [dict get $state slow]
    set order [lsort -real -stride 2 -index 1 $slow_means]
    set earliest [lindex $order 0]
    set latest [lindex $order end-1]
    set best [list [objective $state] "" "" ""]
    foreach {clock direction} [list $latest -1 $earliest 1] {
        foreach inst $trim_cells($clock) {
            set master [step_master $inst $direction]
            if {$master eq "NULL"} {
                continue
            }
            set before [$inst getMaster]
            swap $inst $master
            set trial $state
            foreach scene {slow fast} {
                dict set trial $scene $clock [tree_mean $clock $scene]
            }
            swap $inst $before
            if {[objective $trial] < [lindex $best 0] - 0.2} {
                set best [list [objective $trial] $inst $master $trial]
            }
        }
    }
    lassign $best value inst master trial
    if {$inst eq ""} {
        note "no swap improves the spread further"
        break
    }
    note [format "swap %s %s -> %s, spread %.1f" [$inst getName] [[$inst getMaster] getName] [$master getName] $value]
    swap $inst $master
    set state $trial
}
note "after: [describe $state]"

# ------------------------------------------------------------------------------
# Macro clock pins against the latest register of their tree, at SS
# ------------------------------------------------------------------------------

proc macro_chain {iterm} {
    set cells {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![regexp {^macro_clock_} [[$driver getInst] getName]]} {
            break
        }
        lappend cells [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $cells
}

foreach clock $functional_clocks {
    set latest ""
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "is_clock"] {
        set arrival [clock_arrival $pin scan_clk slow]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
                continue
            }
            set pin [sta_pin $iterm]
            if {$clock ni [lmap c [get_property $pin clocks] {get_name $c}]} {
                continue
            }
            set arrival [clock_arrival $pin scan_clk slow]
            set skew [expr {$latest - $arrival}]
            set swaps 0
            foreach cell [macro_chain $iterm] {
                while {$skew > $skew_goal} {
                    set master [step_master $cell 1]
                    if {$master eq "NULL"} {
                        break
                    }
                    swap $cell $master
                    incr swaps
                    set arrival [clock_arrival $pin scan_clk slow]
                    set skew [expr {$latest - $arrival}]
                }
            }
            note [format "%s/%s on %s: %.1f ps before the latest register, %d swaps" \
                [$inst getName] [[$iterm getMTerm] getName] $clock $skew $swaps]
        }
    }
}

close $report
write_db $::env(TRIM_OUT)
