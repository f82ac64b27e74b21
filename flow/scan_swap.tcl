# ------------------------------------------------------------------------------
# scan_swap.tcl : replace every functional flop by its scan twin
# ------------------------------------------------------------------------------
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold, keeping its name and
# its D, CLK and QN nets. Both hold the inverse of D on QN, so the function is
# unchanged while SE is low. SE and SI stay open until the chains are stitched
# after global placement. Flops with an asynchronous reset (the reset
# synchronizers) have no twin and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
        if {[regexp {^DFF} $master]} {
            lappend kept $master
        }
        continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master"
    }

    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
foreach master [lsort -unique $kept] {
    puts "scan swap: [llength [lsearch -all $kept $master]] $master left without scan"
}
