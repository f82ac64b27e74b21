# ------------------------------------------------------------------------------
# read_abstract.tcl : read back the LEF abstract and the timing models
# ------------------------------------------------------------------------------

foreach lef $::env(READ_LEFS) {
    read_lef $lef
}
read_def $::env(READ_DEF)
read_lef $::env(READ_LEF)

set block  [ord::get_db_block]
set design [$block getName]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "read back: [file tail $::env(READ_LEF)] holds no $design"
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    error "read back: the abstract is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each pin of the routed block has its shapes in the abstract, on the same
# layers, and each signal pin lies on the die's edge.

set signals {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set pin [$master findMTerm $name]
    if {$pin eq "NULL"} {
        error "read back: the abstract has no pin $name"
    }
    set shapes {}
    foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
        }
    }
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [list [[$box getTechLayer] getName] {*}[corners $box]]
            if {$shape ni $shapes} {
                error "read back: pin $name of the abstract lacks its shape $shape"
            }
            lassign $shape layer x0 y0 x1 y1
            if {[$port getSigType] ni {POWER GROUND} && $x0 > [$die xMin] && $y0 > [$die yMin]
                    && $x1 < [$die xMax] && $y1 < [$die yMax]} {
                error "read back: pin $name is not on the die's edge"
            }
        }
    }
    if {[$port getSigType] ni {POWER GROUND}} {
        lappend signals $name
    }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    error "read back: the abstract has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]]"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------
# Every routing layer up to the supply pins' is blocked over the whole die,
# the keep-out included.

array set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {![info exists blocked($layer)]} {
        set blocked($layer) 0.0
    }
    set blocked($layer) [expr {$blocked($layer) + [area $box]}]
}

set top 0
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
        foreach mpin [$pin getMPins] {
            foreach box [$mpin getGeometry] {
                set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
        continue
    }
    set name [$layer getName]
    set expected [area $die]
    if {![info exists blocked($name)] || abs($blocked($name) - $expected) > 1.0} {
        error "read back: the abstract blocks [expr {[info exists blocked($name)] ? $blocked($name) : 0}] of $expected on $name"
    }
}
puts "read back: abstract [file tail $::env(READ_LEF)], [llength [$master getMTerms]] pins as in the layout,\
    layers [lsort [array names blocked]] blocked over the die"

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------
# Each model has the abstract's signal pins and the arcs from the reset ports
# to the outputs that they hold low.

foreach model $::env(READ_MODELS) {
    set known [lmap lib [get_libs -quiet *] {get_name $lib}]
    read_liberty $model
    set library {}
    foreach name [lmap lib [get_libs -quiet *] {get_name $lib}] {
        if {$name ni $known} {
            lappend library $name
        }
    }
    if {[llength $library] != 1} {
        error "read back: [file tail $model] gave no new library"
    }
    with_output_to_variable report {report_lib_cell $library/$design}

    set pins [regexp -all -inline -line {^ (\S+) (?:input|output|inout)\M} $report]
    set pins [lsort [lmap {line pin} $pins {set pin}]]
    if {$pins ne [lsort $signals]} {
        error "read back: [file tail $model] has [llength $pins] pins, the abstract [llength $signals] signal pins"
    }
    foreach arc $::env(READ_RESET_ARCS) {
        lassign [split $arc :] from to
        if {![regexp "\n $from -> $to\n  combinational" $report]} {
            error "read back: [file tail $model] has no arc from $from to $to"
        }
    }
    puts "read back: model [file tail $model], library $library, [llength $pins] pins,\
        [regexp -all {\n  combinational} $report] combinational arcs"
}
