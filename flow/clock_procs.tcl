# ------------------------------------------------------------------------------
# clock_procs.tcl : clock tree helpers shared by the tree and trim stages
# ------------------------------------------------------------------------------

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

# The registers of each functional clock, every step-th of them, whose mean
# arrival stands for the tree's.
proc tree_samples {clocks count} {
    set samples {}
    foreach clock $clocks {
        set pins [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "is_clock"]
        set step [expr {max(1, [llength $pins] / $count)}]
        set sample {}
        for {set index 0} {$index < [llength $pins]} {incr index $step} {
            lappend sample [lindex $pins $index]
        }
        lappend samples $clock $sample
    }
    return $samples
}

# Mean arrival from scan_clk of each tree's samples, in one corner.
proc shift_arrivals {samples scene} {
    set arrivals {}
    foreach {clock sample} $samples {
        lappend arrivals $clock [mean_arrival $sample scan_clk $scene]
    }
    return $arrivals
}
