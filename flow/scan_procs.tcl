# ------------------------------------------------------------------------------
# scan_procs.tcl : netlist helpers shared by scan stitching and restitching
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc output_terms {inst} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend terms $iterm
        }
    }
    return $terms
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_centre {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [inst_centre [$term getInst]]
}

proc new_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc pin_of {inst name} {
    return [$inst findITerm $name]
}

# The register that drives a net, through buffers and inverters.
proc driving_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[pin_of $inst A] getNet]
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# Each functional clock is followed from its port through the clock mux,
# buffers and clock gates to the flops it reaches. The domain of each scan
# flop goes into the caller's array named by domain_name.

proc scan_domains {clocks domain_name} {
    upvar $domain_name domain
    set block [ord::get_db_block]
    array unset domain
    foreach clock $clocks {
        set port [$block findBTerm $clock]
        if {$port eq "NULL"} {
            error "scan stitch: no clock port $clock"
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
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                    if {[is_scan_flop $inst] && $pin eq "CLK"} {
                        set domain([$inst getName]) $clock
                    }
                    continue
                }
                foreach out [output_terms $inst] {
                    lappend pending [$out getNet]
                }
            }
        }
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            if {![info exists domain([$inst getName])]} {
                error "scan stitch: [$inst getName] is reached by no functional clock"
            }
            lappend flops $inst
        }
    }
    return $flops
}

# First stages of synchronizers: D comes from a register of another domain.
proc first_stages {flops domain_name first_name} {
    upvar $domain_name domain $first_name first_stage
    array unset first_stage
    foreach inst $flops {
        set source [driving_register [[pin_of $inst D] getNet]]
        if {$source ne "NULL" && [info exists domain([$source getName])]
            && $domain([$source getName]) ne $domain([$inst getName])} {
            set first_stage([$inst getName]) 1
        }
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# A chain never ends, and never hands over to a lockup latch, on the first
# stage of a synchronizer: its output would then reach a second reader. Such a
# flop trades places with the nearest earlier flop of its own domain.

proc move_off_first_stage {position low} {
    upvar order order domain domain first_stage first_stage
    set name [[lindex $order $position] getName]
    if {![info exists first_stage($name)]} {
        return
    }
    for {set other [expr {$position - 1}]} {$other >= $low} {incr other -1} {
        set candidate [[lindex $order $other] getName]
        if {$domain($candidate) eq $domain($name) && ![info exists first_stage($candidate)]} {
            set held [lindex $order $other]
            lset order $other [lindex $order $position]
            lset order $position $held
            return
        }
    }
    error "scan stitch: no flop to trade with synchronizer stage $name"
}

# The order is cut into chains whose lengths differ by one at most. Returns
# the first and last position of each chain.
proc cut_chains {chain_count} {
    upvar order order domain domain first_stage first_stage
    set total [llength $order]
    set base  [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set stop [expr {$start + $length - 1}]
        for {set position $start} {$position < $stop} {incr position} {
            set here [[lindex $order $position] getName]
            set next [[lindex $order [expr {$position + 1}]] getName]
            if {$domain($here) ne $domain($next)} {
                move_off_first_stage $position $start
            }
        }
        move_off_first_stage $stop $start
        lappend chains [list $start $stop]
        set start [expr {$stop + 1}]
    }
    return $chains
}

# The flops of the order from start to stop are stitched behind serial, with a
# lockup latch beside the last flop of a domain, on that flop's clock net,
# wherever the chain changes domain. Returns the chain's last net.
proc stitch_chain {chain start stop serial} {
    upvar order order domain domain lockups lockups report report
    set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set previous NULL
    for {set position $start} {$position <= $stop} {incr position} {
        set inst [lindex $order $position]
        if {$previous ne "NULL" && $domain([$previous getName]) ne $domain([$inst getName])} {
            set lockup [new_cell $lockup_master "scan_lockup_${chain}_$lockups" [inst_centre $previous]]
            [pin_of $lockup D] connect $serial
            [pin_of $lockup CLK] connect [[pin_of $previous CLK] getNet]
            set serial [new_net "scan_lockup_${chain}_${lockups}_q"]
            [pin_of $lockup Q] connect $serial
            incr lockups
            lappend report [list $chain lockup [$lockup getName] $domain([$previous getName])]
        }
        [pin_of $inst SI] connect $serial
        set serial [[pin_of $inst QN] getNet]
        if {$serial eq "NULL"} {
            set serial [new_net "scan_[$inst getName]_qn"]
            [pin_of $inst QN] connect $serial
        }
        lappend report [list $chain flop [$inst getName] $domain([$inst getName])]
        set previous $inst
    }
    return $serial
}

proc write_chain_report {path report} {
    set file [open $path w]
    puts $file "# chain\tkind\tinstance\tclock"
    foreach row $report {
        puts $file [join $row "\t"]
    }
    close $file
}
