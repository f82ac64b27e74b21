# ------------------------------------------------------------------------------
# check_place.tcl : constraint, macro and supply checks of the placed design
# ------------------------------------------------------------------------------
# A warning of the SDC reader (an object not found, an exception with an
# empty list) counts as a failure, because the reader drops such lines.

foreach library $::env(REPORT_LIBERTY) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)

set sdc_warnings [with_output_to_variable sdc_text {read_sdc $::env(REPORT_SDC)}]
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

set failures 0
proc result {ok text} {
    global failures
    if {$ok} {
        puts "check pass $text"
    } else {
        puts "check FAIL $text"
        incr failures
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set unmatched [regexp -all -line {not found|does nothing} $sdc_text]
result [expr {$unmatched == 0}] "constraints: $unmatched SDC objects or exceptions match nothing"

with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops}
puts $setup_text
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> unconstrained
result [expr {$unconstrained == 0}] "constraints: $unconstrained unconstrained endpoints"
set unclocked 0
regexp {There (?:is|are) (\d+) register/latch pins? with no clock} $setup_text -> unclocked
result [expr {$unclocked == 0}] "constraints: $unclocked register clock pins without a clock"
set loops [regexp -all {combinational loop} $setup_text]
result [expr {$loops == 0}] "constraints: $loops combinational loops"

# Every exception of the SDC must cover a path. Bounds and hold-only false
# paths leave a late path to find; a full false path is checked by its
# structure, from its start to its end.
# The object list that follows an option: a bracketed command or a variable.
proc option_value {command option} {
    if {[regexp -- "$option\\s+(\\\$\\w+)" $command -> variable]} {
        return $variable
    }
    set at [string first "$option \[" $command]
    if {$at < 0} {
        return ""
    }
    set start [expr {$at + [string length $option] + 1}]
    set depth 0
    for {set index $start} {$index < [string length $command]} {incr index} {
        switch -- [string index $command $index] {
            "\[" { incr depth }
            "\]" { if {[incr depth -1] == 0} { return [string range $command $start $index] } }
        }
    }
    return ""
}

set sdc_file [open $::env(REPORT_SDC)]
set statement ""
foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*#} $line]} {
        continue
    }
    append statement " " $line
    if {[info complete $statement] && ![regexp {\\\s*$} $line]} {
        set command [string trim $statement]
        set statement ""
        if {![regexp {^(set_max_delay|set_false_path|set_multicycle_path)\s} $command -> kind]} {
            continue
        }
        set from [option_value $command -from]
        set to   [option_value $command -to]
        set options {}
        if {$from ne ""} { lappend options -from [uplevel #0 [list subst $from]] }
        if {$to ne ""} { lappend options -to [uplevel #0 [list subst $to]] }
        if {$kind eq "set_false_path" && ![regexp -- {-hold} $command]} {
            set starts [expr {$from eq "" ? [all_inputs] : [uplevel #0 [list subst $from]]}]
            if {[string match {*get_clocks*} $from]} {
                set starts [all_registers -clock $starts -output_pins]
            }
            set reached [llength [get_fanout -from $starts -endpoints_only]]
            set ends [expr {$to eq "" ? 1 : [llength [get_fanin -to [uplevel #0 [list subst $to]] -startpoints_only]]}]
            result [expr {$reached > 0 && $ends > 0}] "exception covers a path: $command"
        } else {
            set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1]
            result [expr {[llength $paths] > 0}] "exception covers a path: $command"
        }
    }
}
close $sdc_file

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 8}] "macros: [llength $macros] of 8 placed"

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
proc contains {outer inner} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin]
                  && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    result [expr {$status in {FIRM LOCKED FIXED PLACED}}] "macro $name is placed ($status)"
    result [expr {$orient in {R0 MY}}] "macro $name stands in R0 or MY ($orient)"
    result [contains $core $box] "macro $name lies inside the core"
    if {$keepout ne ""} {
        result [expr {![overlaps $keepout $box]}] "macro $name stays out of the keep-out"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} {
            result 0 "macro $name overlaps [$other getName]"
        }
    }
}
result [expr {$keepout ne ""}] "keep-out blockage present"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open_supplies
            }
        }
    }
}
result [expr {$open_supplies == 0}] "supplies: $open_supplies supply pins not on a supply net"

foreach net {VDD VSS} {
    set grid_text ""
    set ok [expr {![catch {with_output_to_variable grid_text {check_power_grid -net $net}} message]}]
    set floating [regexp -all {PSM-0038|PSM-9098|[Uu]nconnected|[Cc]ut off} $grid_text]
    result [expr {$ok && $floating == 0}] "supplies: $net grid connected ($floating unconnected parts)"
}

puts "check summary: $failures failures"
if {$failures} {
    exit 1
}
