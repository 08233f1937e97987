# ======================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ======================================================================

# Each flop's SI takes the QN of the flop before it, so the data inverts
# at every stage of a chain (the scan flops have no Q).  Chains 0 to 7
# take the flops on clk, chain 8 those on ctrl_clk.  The last QN of a
# chain takes the scan_out pin from the tie cell that synthesis left on
# it, and the port buffers of placement isolate the pin.
set block [ord::get_db_block]

# ---------------------------------------------------------------- clock of each flop
# The clock port is found back through clock gates, buffers and inverters.
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$port ne {} || ![$iterm isOutputSignal]} {
            continue
        }
        foreach input {CLK A} {
            set source [[$iterm getInst] findITerm $input]
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                set port [clock_port [$source getNet]]
                break
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_clock_chains $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend domain_flops $clock $inst
}

# ---------------------------------------------------------------- order
# A domain is cut into chains of equal length by x.  Each chain runs up
# its western half and down its eastern half, so that both ends lie near
# the south edge, where the scan pins are.
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_location {flops axis} {
    set keyed [lmap flop $flops {list {*}[center_of $flop] $flop}]
    set second [expr {1 - $axis}]
    return [lmap entry [lsort -integer -index $axis [lsort -integer -index $second $keyed]] {lindex $entry 2}]
}

proc u_order {flops} {
    set flops [by_location $flops 0]
    set half [expr {[llength $flops] / 2}]
    set up [by_location [lrange $flops 0 [expr {$half - 1}]] 1]
    set down [lreverse [by_location [lrange $flops $half end] 1]]
    return [concat $up $down]
}

# A chain must not end on a synchronizer's first stage, whose output is
# not settled: such a flop moves ahead of the last one that is not.
proc first_stage {inst} {
    global sync_first_stage
    foreach pattern $sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc settle_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} {
            set last [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $last]]
        }
    }
    error "a chain holds only synchronizer first stages"
}

set chains {}
foreach {clock count} $scan_clock_chains {
    set flops [by_location [dict get $domain_flops $clock] 0]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend chains [settle_end [u_order [lrange $flops $first $last]]]
    }
}
if {[llength $chains] != $scan_chains} {
    error "[llength $chains] chains made, $scan_chains expected"
}

# ---------------------------------------------------------------- stitching
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# The tie cell on a scan output and the buffers or inverters that carry
# its constant to the pin are removed.
proc remove_constant_driver {port_net} {
    set net $port_net
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master] && ![string match INV* $master]} {
            error "[$port_net getName] is driven by [$driver getName] ($master)"
        }
        set input {}
        if {![string match TIE* $master]} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        if {$net ne $port_net} {
            odb::dbNet_destroy $net
        }
        if {$input eq {} || [llength [$input getITerms]] != 1 || [llength [$input getBTerms]] != 0} {
            return
        }
        set net $input
    }
}

set record [open $::env(LAYOUT_DIR)/scan_chains.txt w]
puts $record "chain  clock     flops  first flop / last flop"
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    remove_constant_driver $out_net
    $scan_out disconnect
    odb::dbNet_destroy $out_net
    $scan_out connect $net

    set clock [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
    puts $record [format "%5d  %-8s  %5d  %s / %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $record
global_connect
