# ------------------------------------------------------------------------------
# timing_figures.tcl : cell areas, clock arrivals and hold endpoints
# ------------------------------------------------------------------------------

set mode   $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach hook $::env(TIMER_TOOL_HOOKS) {
    source $hook
}

foreach library $::env(FIGURES_LIBERTY) {
    read_liberty $library
}
if {[string match *.odb $::env(FIGURES_DB)]} {
    read_db $::env(FIGURES_DB)
} else {
    foreach lef $::env(FIGURES_LEFS) {
        read_lef $lef
    }
    read_def $::env(FIGURES_DB)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(FIGURES_OUT) w]
puts $out "figures $mode $corner $::env(FIGURES_DB)"

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

proc box_area {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

proc overlap_area {a b} {
    global dbu
    set width  [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {double($width) * $height / ($dbu * $dbu)}]
}

# The database escapes bus brackets in instance names, the timer does not.
proc sta_name {inst} {
    return [string map {"\\" ""} [$inst getName]]
}

puts $out "section area"
set core [$block getCoreArea]
puts $out [format "core %.3f" [box_area $core]]

# Hard placement blockages inside the core are the keep-out.
set blocked 0.0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set blocked [expr {$blocked + [overlap_area [$blockage getBBox] $core]}]
    }
}
puts $out [format "keepout %.3f" $blocked]

array set count {standard 0 tap 0 fill 0 macro 0}
array set area  {standard 0.0 tap 0.0 fill 0.0 macro 0.0}
set standard_lines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    switch -glob -- [$master getType] {
        BLOCK*       { set category macro }
        CORE_WELLTAP { set category tap }
        CORE_SPACER  { set category fill }
        default      { set category standard }
    }
    incr count($category)
    set area($category) [expr {$area($category) + $cell_area}]
    if {$category eq "standard"} {
        lappend standard_lines [format "cell %s %s %.5f" [sta_name $inst] [$master getName] $cell_area]
    } elseif {$category eq "macro"} {
        puts $out [format "macro %s %s %.3f" [sta_name $inst] [$master getName] $cell_area]
    }
}
foreach category {standard tap fill macro} {
    puts $out [format "category %s %d %.3f" $category $count($category) $area($category)]
}
puts $out "end area"

puts $out "section cells"
puts $out [join $standard_lines "\n"]
puts $out "end cells"

if {$mode eq "none"} {
    puts $out "done"
    close $out
    exit
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Extracted parasitics where a SPEF is given. Otherwise the wires are
# estimated as a stage of the flow estimated them for its repair: from
# placement with clock wires on M5, as the tree stage does, or from the
# global routes kept in the database, as the global route stage does.
set parasitics [expr {$::env(FIGURES_SPEF) ne "" ? "extracted" : "placement"}]
if {[info exists ::env(FIGURES_PARASITICS)] && $::env(FIGURES_PARASITICS) ne ""} {
    set parasitics $::env(FIGURES_PARASITICS)
}
puts "timing figures: $parasitics parasitics"

switch -- $parasitics {
    extracted {
        read_spef $::env(FIGURES_SPEF)
    }
    placement {
        source [file join [file dirname [info script]] .. flow layer_rc.tcl]
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        source [file join [file dirname [info script]] .. flow layer_rc.tcl]
        estimate_parasitics -global_routing
    }
    default {
        error "timing figures: no parasitics named $parasitics"
    }
}

# Port budgets count from the mean clock arrival at the registers, as
# sign-off reads them once the trees stand.
set ::clock_tree_built 1

# The constraints' helper picks the register nearest the mean by a rule of
# each timer's own, and this timer's pick was up to 3 ps from sign-off's. With
# FIGURES_REFERENCES the budgets count from the registers that sign-off's
# timer picked on the same layout (flow/port_reference.tcl). The helper
# defines its procedure each time it is sourced, so the pick is put in after
# every source.
set ::figures_references {}
set ::figures_referenced {}
if {[info exists ::env(FIGURES_REFERENCES)] && $::env(FIGURES_REFERENCES) ne ""} {
    set stream [open $::env(FIGURES_REFERENCES)]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
            dict set ::figures_references $clock $pin
        } elseif {[string trim $line] ne ""} {
            error "timing figures: unparsed line in $::env(FIGURES_REFERENCES): $line"
        }
    }
    close $stream
    if {![dict size $::figures_references]} {
        error "timing figures: $::env(FIGURES_REFERENCES) names no reference register"
    }
    rename source ::figures_source
    proc source {args} {
        set result [uplevel 1 [list ::figures_source {*}$args]]
        if {[info commands ::at_mean_arrival] ne ""} {
            proc ::at_mean_arrival {clock} {
                if {![dict exists $::figures_references $clock]} {
                    error "timing figures: sign-off picked no reference register for $clock"
                }
                set pin [dict get $::figures_references $clock]
                lappend ::figures_referenced $clock
                return [list -clock $clock -reference_pin [get_pins $pin]]
            }
        }
        return $result
    }
}

read_sdc $::env(FIGURES_SDC)

if {[dict size $::figures_references]} {
    rename source {}
    rename ::figures_source source
    foreach clock [dict keys $::figures_references] {
        if {$clock ni $::figures_referenced} {
            error "timing figures: the constraints never counted from sign-off's reference register of $clock"
        }
    }
    puts "timing figures: port budgets from [join [lsort -unique $::figures_referenced] {, }] count from sign-off's reference registers"
}
set_propagated_clock [all_clocks]

proc sta_pin {iterm} {
    set name [[$iterm getMTerm] getName]
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == $name"]
}

# Arrival of a clock's rising edge at a pin, midway between early and late so
# that the derates drop out. Behind an inverting tree that edge falls at the
# pin, and the falling arrival is taken.
proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set found ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
        if {[regexp "^\\($clock \\^\\) r \[-.\]+:\[-.\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            set found [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------
# Each functional tree is followed from its clock port through the clock mux,
# buffers and clock gates. A sink is a register or latch clock pin, or a
# macro clock pin. In shift the same sinks are timed against scan_clk.

puts $out "section sinks"
foreach tree $::env(FIGURES_TREES) {
    set port [$block findBTerm $tree]
    if {$port eq "NULL"} {
        error "timing figures: no clock port $tree"
    }
    set pending [list [$port getNet]]
    array unset seen
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [sta_pin $iterm]
            set macro [[$inst getMaster] isBlock]
            if {$macro || [get_property $pin is_register_clock]} {
                set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
                set kind [expr {$macro ? "macro" : "register"}]
                set arrival ""
                if {[llength $clocks] == 1} {
                    set arrival [clock_arrival $pin [lindex $clocks 0]]
                }
                if {$arrival eq ""} {
                    puts $out [format "sink %s %s %s - %s" $tree $kind [get_full_name $pin] [join $clocks ,]]
                } else {
                    puts $out [format "sink %s %s %s %.3f %s" $tree $kind [get_full_name $pin] $arrival \
                        [lindex $clocks 0]]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts $out "end sinks"

# ------------------------------------------------------------------------------
# Hold-repaired endpoints
# ------------------------------------------------------------------------------
# The endpoints in the fan-out of every hold repair cell, with the worst hold
# path to each in this mode and corner. The fan-out follows every arc, so that
# the endpoints do not depend on the mode's constants. A database from before
# the repair has no such cells, and takes its endpoints from the final
# layout's figures instead.

set endpoints {}
if {$::env(FIGURES_HOLD_CELLS) ne ""} {
    puts $out "section buffers"
    foreach cell [get_cells $::env(FIGURES_HOLD_CELLS)] {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set reached [lmap pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {get_full_name $pin}]
        puts $out [format "buffer %s %s" [get_full_name $cell] [join $reached " "]]
        foreach name $reached {
            dict set endpoints $name 1
        }
    }
    puts $out "end buffers"
}

set endpoint_source ""
if {[info exists ::env(FIGURES_ENDPOINTS)]} {
    set endpoint_source $::env(FIGURES_ENDPOINTS)
}
if {$endpoint_source eq "all"} {
    set endpoint_source ""
    set every_endpoint 1
} else {
    set every_endpoint 0
}
if {$endpoint_source ne ""} {
    set source [open $endpoint_source]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^endpoint (\S+) } $line -> name]} {
            dict set endpoints $name 1
        }
    }
    close $source
    if {![dict size $endpoints]} {
        error "timing figures: $endpoint_source lists no endpoints"
    }
}

# Every endpoint that has a hold path, each with its worst one, for the hold
# correlation, which looks past the repaired endpoints.
if {$every_endpoint} {
    puts $out "section endpoints"
    array unset worst
    foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[info exists worst($name)] && [lindex $worst($name) 0] <= $slack} {
            continue
        }
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set worst($name) [format "%.3f %s %s %s" $slack [get_full_name [get_property $path startpoint]] \
            [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
    }
    if {![array size worst]} {
        error "timing figures: no endpoint has a hold path"
    }
    foreach name [lsort [array names worst]] {
        puts $out "endpoint $name $worst($name)"
    }
    puts $out "end endpoints"
} elseif {$::env(FIGURES_HOLD_CELLS) ne "" || $endpoint_source ne ""} {
    puts $out "section endpoints"
    set pins {}
    foreach name [dict keys $endpoints] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "timing figures: endpoint $name not found"
        }
        lappend pins $pin
    }
    array unset worst
    array unset through
    array unset added
    if {[llength $pins]} {
        set paths [find_timing_paths -to $pins -path_delay min -group_path_count [expr {2 * [llength $pins]}] \
            -endpoint_path_count 1]
        foreach path $paths {
            set name [get_full_name [get_property $path endpoint]]
            set start [get_property $path startpoint]
            set start_clock [get_property $path startpoint_clock]
            set end_clock [get_property $path endpoint_clock]
            set worst($name) [format "%.3f %s %s %s" [get_property $path slack] [get_full_name $start] \
                [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
                [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
            # Each cell with the delay that it adds to the path, from its
            # first pin on the path to its last
            set cells {}
            set delays {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell [get_full_name [get_cells -of_objects $pin]]
                set arrival [get_property $point arrival]
                if {[lindex $cells end] ne $cell} {
                    lappend cells $cell
                    lappend delays [list $arrival $arrival]
                } else {
                    lset delays end 1 $arrival
                }
            }
            set through($name) $cells
            set added($name) [lmap pair $delays {format %.3f [expr {[lindex $pair 1] - [lindex $pair 0]}]}]
        }
    }
    foreach name [dict keys $endpoints] {
        if {[info exists worst($name)]} {
            puts $out "endpoint $name $worst($name)"
        } else {
            puts $out "endpoint $name - - - -"
        }
    }
    puts $out "end endpoints"

    # The cells of each worst path, from its launch to its capture, on
    # request.
    if {[info exists ::env(FIGURES_PATHS)] && $::env(FIGURES_PATHS) ne ""} {
        puts $out "section paths"
        foreach name [dict keys $endpoints] {
            if {[info exists through($name)]} {
                puts $out "path $name [join $through($name) " "]"
                puts $out "delay $name [join $added($name) " "]"
            }
        }
        puts $out "end paths"
    }
}

# ------------------------------------------------------------------------------
# Setup of every endpoint
# ------------------------------------------------------------------------------
# On request, each endpoint's worst setup slack, with the cells of the worst
# path where the slack is under FIGURES_SETUP ps, for the setup guard of the
# late hold repair.

if {[info exists ::env(FIGURES_SETUP)] && $::env(FIGURES_SETUP) ne ""} {
    puts $out "section setup"
    array unset late
    foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[info exists late($name)] && [lindex $late($name) 0] <= $slack} {
            continue
        }
        set cells {}
        if {$slack < $::env(FIGURES_SETUP)} {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {[lindex $cells end] ne $cell} {
                    lappend cells $cell
                }
            }
        }
        set late($name) [list $slack $cells]
    }
    if {![array size late]} {
        error "timing figures: no endpoint has a setup path"
    }
    foreach name [lsort [array names late]] {
        lassign $late($name) slack cells
        puts $out [format "setup %s %.3f" $name $slack]
        if {[llength $cells]} {
            puts $out "setup_path $name [join $cells " "]"
        }
    }
    puts $out "end setup"
}

puts $out "done"
close $out
