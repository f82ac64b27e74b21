# ------------------------------------------------------------------------------
# view_abstract.tcl : LEF abstract of the routed block
# ------------------------------------------------------------------------------

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# Pins, the M9 supply straps, and every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).full

set stream [open $::env(VIEW_OUT).full]
set abstract [read $stream]
close $stream
file delete $::env(VIEW_OUT).full

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# The keep-out is the hard placement blockage, and the floorplan's routing
# blockages over it mark the layers that the PLL owns. Those layers are left
# free over the keep-out, so that the chip can place the PLL there and route to
# it; the block's wires above them still pass over it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [corners [$blockage getBBox]]
    }
}

set freed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[corners $box] ni $keepouts} {
        continue
    }
    set layer [[$box getTechLayer] getName]
    set rects ""
    foreach {x0 y0 x1 y1} [list \
            [$die xMin] [$die yMin] [$box xMin] [$die yMax] \
            [$box xMax] [$die yMin] [$die xMax] [$die yMax] \
            [$box xMin] [$die yMin] [$box xMax] [$box yMin] \
            [$box xMin] [$box yMax] [$box xMax] [$die yMax]] {
        if {$x1 > $x0 && $y1 > $y0} {
            append rects [format "\n     RECT  %.3f %.3f %.3f %.3f ;" \
                [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
    }
    if {![regsub "(\n    LAYER $layer ;)\n     RECT \[^;\]*;" $abstract "\\1$rects" abstract]} {
        error "abstract: no obstruction on $layer to free the keep-out from"
    }
    puts "abstract: keep-out left free on $layer"
    incr freed
}
if {!$freed} {
    error "abstract: no routing blockage over the keep-out"
}

set stream [open $::env(VIEW_OUT) w]
puts -nonewline $stream $abstract
close $stream
