# ======================================================================
# scan_stitch.tcl  Scan chains stitched in clock tree order
# ======================================================================

# Sourced by the clock tree stage once the trees stand.  Each flop's SI
# takes the QN of the flop before it, so the data inverts at every stage
# of a chain (the scan flops have no Q).  Chains 0 to 7 take the flops on
# clk, chain 8 those on ctrl_clk.
#
# The flops of one leaf net stand next to each other in a chain, so that
# a shift path between them sees only the skew inside the leaf, and the
# leaves follow each other in placement order.  Only where a chain passes
# from one leaf to the next does the shift path see the skew between two
# leaves.  The chain's ends take the scan ports' buffers from placement.
# The clock tree stage sources db_queries.tcl for driver_of, center_of
# and clock_port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- leaves
# A leaf is the net on a flop's CLK pin.  domain_leaves holds, for each
# clock port, each leaf with its flops.
set domain_leaves [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set clock [clock_port $leaf]
    if {![dict exists $scan_clock_chains $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan flop [$inst getName] is already stitched"
    }
    dict update domain_leaves $clock leaves {
        dict lappend leaves [$leaf getName] $inst
    }
}

# ---------------------------------------------------------------- order
# The leaves of a domain with C chains are cut by the x of their flops'
# center into 2C columns of about equal flop counts.  Even columns run
# north, odd ones south, so that each chain runs up one column and down
# the next, with both ends near the south edge, where the scan pins are.
proc leaf_center {flops} {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [center_of $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Inside a leaf the flops run from the one farthest from the leaf's
# driver to the nearest, so that each shift path runs towards the
# driver and its capturing flop takes the clock no later than the
# launching one, as far as the wire length from the driver tells.
proc leaf_order {flops} {
    set driver [driver_of [[[lindex $flops 0] findITerm CLK] getNet]]
    if {$driver eq {}} {
        error "the leaf of [[lindex $flops 0] getName] has no driver"
    }
    lassign [center_of $driver] x y
    set keyed {}
    foreach flop $flops {
        lassign [center_of $flop] fx fy
        lappend keyed [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
    return [lmap entry [lsort -integer -decreasing -index 0 $keyed] {lindex $entry 1}]
}

proc domain_order {leaves chains} {
    set keyed {}
    set total 0
    dict for {leaf flops} $leaves {
        lappend keyed [list {*}[leaf_center $flops] $leaf]
        incr total [llength $flops]
    }
    set columns [expr {2 * $chains}]
    set column_leaves [lrepeat $columns {}]
    set count 0
    foreach entry [lsort -real -index 0 $keyed] {
        set leaf [lindex $entry 2]
        set column [expr {min($columns - 1, ($count * $columns) / $total)}]
        lset column_leaves $column [concat [lindex $column_leaves $column] [list $entry]]
        incr count [llength [dict get $leaves $leaf]]
    }
    set sequence {}
    for {set column 0} {$column < $columns} {incr column} {
        set sorted [lsort -real -index 1 [lindex $column_leaves $column]]
        if {$column % 2} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend sequence {*}[leaf_order [dict get $leaves [lindex $entry 2]]]
        }
    }
    return $sequence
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

# The domain's sequence is cut into chains whose lengths differ by one
# at most.
set chains {}
foreach {clock count} $scan_clock_chains {
    set flops [domain_order [dict get $domain_leaves $clock] $count]
    set total [llength $flops]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend chains [settle_end [lrange $flops $first $last]]
    }
}
if {[llength $chains] != $scan_chains} {
    error "[llength $chains] chains made, $scan_chains expected"
}

# ---------------------------------------------------------------- scan ports
# The net that a chain starts from: the output of the scan_in port's
# buffer, or the port's own net where placement gave it none.
proc chain_start {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] == 0} {
        return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "$port has loads other than one port buffer"
    }
    set out [[$buffer findITerm Y] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            error "$port's buffer [$buffer getName] already drives [[$iterm getInst] getName]"
        }
    }
    return $out
}

# The net that a chain ends on: the input of the scan_out port's buffer,
# behind which the tie cell of synthesis, and any buffers or inverters
# that carried its constant, are removed.
proc chain_end_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set driver [driver_of $net]
    if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            error "$port's buffer [$driver getName] shares its input net"
        }
    }
    set target $net
    while {1} {
        set driver [driver_of $net]
        if {$driver eq {}} {
            break
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && $net ne $target} {
                error "$port's constant comes through a shared net [$net getName]"
            }
        }
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master] && ![string match INV* $master]} {
            error "$port is driven by [$driver getName] ($master)"
        }
        set input {}
        if {![string match TIE* $master]} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        if {$net ne $target} {
            odb::dbNet_destroy $net
        }
        if {$input eq {}} {
            break
        }
        set net $input
    }
    return $target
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

set record [open $::env(LAYOUT_DIR)/scan_chains.txt w]
puts $record "chain  clock     flops  first flop / last flop"
set link_record [open $::env(LAYOUT_DIR)/scan_links.txt w]
puts $link_record "chain  flops  leaves  leaf changes  first leaf / last leaf"
set index 0
foreach chain $chains {
    set net [chain_start "scan_in\[$index\]"]
    set leaves {}
    set changes 0
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaves ne {} && [lindex $leaves end] ne $leaf} {
            incr changes
        }
        if {[lindex $leaves end] ne $leaf} {
            lappend leaves $leaf
        }
    }
    set end [chain_end_net "scan_out\[$index\]"]
    foreach iterm [$end getITerms] {
        $iterm connect $net
    }
    foreach bterm [$end getBTerms] {
        $bterm disconnect
        $bterm connect $net
    }
    odb::dbNet_destroy $end

    set clock [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
    puts $record [format "%5d  %-8s  %5d  %s / %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts $link_record [format "%5d  %5d  %6d  %12d  %s / %s" $index [llength $chain] \
        [llength [lsort -unique $leaves]] $changes [lindex $leaves 0] [lindex $leaves end]]
    incr index
}
close $record
close $link_record
global_connect
