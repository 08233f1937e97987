# ======================================================================
# cts.tcl  Clock trees, scan chains, scan enable tree and timing repair
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
source $flow_dir/db_queries.tcl
source $flow_dir/repair.tcl
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/report.tcl
set_thread_count $thread_count

read_db $layout_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ---------------------------------------------------------------- accumulator blockage
# The partial blockage over the accumulator column shaped global placement
# only.  The legalizer takes it for a full one: in runs 27 to 36 it pushed
# every accumulator cell out of the column onto its east edge, at 100%
# density, where global route overflowed.  It goes before the first
# legalization, and the column keeps the density of global placement.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# ---------------------------------------------------------------- scan enable
# scan_en is under case analysis in both modes, so placement left its
# port without a buffer and its tree unchecked.
insert_buffer -buffer_cell $scan_enable_buffer -net scan_en \
    -buffer_name scan_en_port -net_name scan_en_buffered
estimate_parasitics -placement
repair_design -case_ports

# ---------------------------------------------------------------- macro clock pins
# The SRAM clock pins leave the clock nets while the trees are built, so
# that the builder does not balance them as a macro tree of their own.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            dict lappend macro_clock_pins $inst [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# ---------------------------------------------------------------- clock trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# ---------------------------------------------------------------- clock arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival_ps PIN: midway between the early and late rising arrival at FF
proc arrival_ps {pin} {
    with_output_to_variable text {report_arrival -scene ff -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# The arrival of a tree net at its driver's output, or at its port.
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [arrival_ps [get_pins [iterm_name $iterm]]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [arrival_ps [get_ports [$bterm getName]]]
    }
    error "net [$net getName] has no driver"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The nets from a leaf's feed up to the root, latest first: the first one
# that arrives by the target feeds an SRAM's clock buffer.  Returns the
# net and its arrival.
proc feed_net {leaf target inst} {
    set feed {}
    set net $leaf
    while {[set driver [driver_of $net]] ne {} && [string match BUF* [[$driver getMaster] getName]]} {
        if {![below_root [[$driver findITerm A] getNet]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set feed $net
        set feed_arrival [net_arrival $net]
        if {$feed_arrival <= $target} {
            break
        }
    }
    if {$feed eq {}} {
        set feed $leaf
        set feed_arrival [net_arrival $leaf]
    }
    return [list $feed $feed_arrival]
}

# The clock port's net and the root buffer's net span the die, so an SRAM
# clock buffer on them slows every leaf and sees a slow edge itself: a net
# qualifies as a feed only when a buffer below the root drives it.
proc below_root {net} {
    set driver [driver_of $net]
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    return [expr {[driver_of [[$driver findITerm A] getNet]] ne {}}]
}

# Mean arrival at FF of the registers on a leaf net.
proc leaf_arrival {net} {
    set arrivals {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
            lappend arrivals [arrival_ps [get_pins [iterm_name $load]]]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# ---------------------------------------------------------------- macro clock pins back
# Each SRAM takes a leaf buffer of its own beside its clock pins.  Its
# inputs need 50 ps of hold at every corner, and their paths have over
# 400 ps of setup slack at SS (run 64), so the SRAM is clocked early:
# the buffer is fed from the tree net, on the way from the root to the
# leaf nearest to its clock pin, that reaches it macro_clock_lead before
# that leaf's registers at FF, as far as the buffer's estimated delay
# tells.  A leaf is a net behind buffers alone, never a clock gate, that
# reaches a register.
set dbu [$block getDbUnitsPerMicron]
set macro_clock_record {}
dict for {inst pins} $macro_clock_pins {
    lassign [lindex $pins 0] first root
    set pin [$first getBBox]
    set best {}
    set best_distance {}
    set queue [list $root]
    while {$queue ne {}} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [string match BUF* [$master getName]]} {
                lappend queue [[[$load getInst] findITerm Y] getNet]
            } elseif {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
                      && ![string match ICG* [$master getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            continue
        }
        foreach load [$net getITerms] {
            set box [$load getBBox]
            set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
            if {$best eq {} || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "no leaf net of [$root getName] for [$inst getName]"
    }

    # The leaf's registers' mean arrival sets the target.
    set leaf_arrival [leaf_arrival $best]
    set target [expr {$leaf_arrival - $macro_clock_lead - $macro_clock_delay}]

    lassign [feed_net $best $target $inst] feed feed_arrival

    set names {}
    foreach entry $pins {
        set iterm [lindex $entry 0]
        $iterm connect $feed
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set box [$inst getBBox]
    set x [expr {[$pin xCenter] - [$box xMin] < [$box xMax] - [$pin xCenter]
                 ? [$box xMin] / double($dbu) - $macro_clock_offset
                 : [$box xMax] / double($dbu) + $macro_clock_offset}]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $names] \
        -location [list $x [expr {[$pin yCenter] / double($dbu)}]] \
        -buffer_name macro_clock -net_name macro_clock
    lappend macro_clock_record [list $inst [lindex $names 0] $feed $feed_arrival $best $leaf_arrival]
}

# The buffer's delay depends on the wire from its feed, which the
# estimate leaves out: while an SRAM's clock pin is less than
# macro_clock_lead - macro_clock_tolerance ahead of its leaf at FF, its
# buffer is fed from the next net up.
proc lead_rounds {} {
    global macro_clock_record macro_clock_lead macro_clock_tolerance block
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set moved 0
        set next_record {}
        foreach entry $macro_clock_record {
            lassign $entry inst clock_pin feed feed_arrival best leaf_arrival
            set arrival [arrival_ps [get_pins $clock_pin]]
            set lead [expr {$leaf_arrival - $arrival}]
            set driver [driver_of $feed]
            if {$lead < $macro_clock_lead - $macro_clock_tolerance && $driver ne {}
                && [string match BUF* [[$driver getMaster] getName]]
                && [below_root [[$driver findITerm A] getNet]]} {
                set buffer [driver_of [[$block findITerm $clock_pin] getNet]]
                set parent [[$driver findITerm A] getNet]
                [$buffer findITerm A] connect $parent
                set feed $parent
                set feed_arrival [net_arrival $parent]
                incr moved
            }
            lappend next_record [list $inst $clock_pin $feed $feed_arrival $best $leaf_arrival $arrival]
        }
        set macro_clock_record $next_record
        if {!$moved} {
            break
        }
    }
}
lead_rounds

# ---------------------------------------------------------------- SRAM clock arrivals
estimate_parasitics -placement
foreach entry $macro_clock_record {
    lassign $entry inst clock_pin feed feed_arrival best leaf_arrival
    set arrival [arrival_ps [get_pins $clock_pin]]
    puts [format "macro clock %s from %s (%.1f ps), leaf %s at %.1f ps: clock pin at %.1f ps, %.1f ps ahead" \
        [$inst getName] [$feed getName] $feed_arrival [$best getName] $leaf_arrival $arrival \
        [expr {$leaf_arrival - $arrival}]]
}

# ---------------------------------------------------------------- gated branches
# The builder balances a clock gate's branch against the free registers
# only coarsely, and the SRAM clock buffers load the nets they hang on.
# In the first layout with spare cells the branches of 60 gates took the
# clock 10 to 21 ps after the free registers at FF, and their launch and
# capture pairs took the hold buffers.  A gate whose registers are later
# than the free registers' mean by more than gate_branch_tolerance is fed
# from the tree net above its own that brings them nearest to that mean.
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne {}} {
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return {}
}

proc branch_arrivals {} {
    global block
    set free {}
    set gates [dict create]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set clock_pin [$inst findITerm CLK]
        if {[$master isBlock] || [string match ICG* [$master getName]] || $clock_pin eq "NULL"
            || [$clock_pin getNet] eq "NULL" || [clock_port [$clock_pin getNet]] ne "clk"} {
            continue
        }
        set gate [gate_above $clock_pin]
        if {$gate eq {}} {
            if {[incr count] % 16 == 0} {
                lappend free [arrival_ps [get_pins [iterm_name $clock_pin]]]
            }
        } elseif {![dict exists $gates $gate] || [llength [dict get $gates $gate]] < 6} {
            dict lappend gates $gate [arrival_ps [get_pins [iterm_name $clock_pin]]]
        }
    }
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set lates [dict create]
    dict for {gate arrivals} $gates {
        dict set lates $gate [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $free_mean}]
    }
    return $lates
}

# Each move loads the net above, so the branches are measured again and
# a second round moves those still late.
set gate_moves 0
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    dict for {gate late} [branch_arrivals] {
        if {$late <= $gate_branch_tolerance} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set current [net_arrival [$clock_pin getNet]]
        set best [$clock_pin getNet]
        set best_late $late
        set net [$clock_pin getNet]
        while {[set driver [driver_of $net]] ne {} && [string match BUF* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            set predicted [expr {$late - ($current - [net_arrival $net])}]
            if {$gate_branch_early ne {} && $predicted < -$gate_branch_early} {
                continue
            }
            if {abs($predicted) < abs($best_late)} {
                set best $net
                set best_late $predicted
            }
        }
        if {$best ne [$clock_pin getNet]} {
            $clock_pin connect $best
            incr gate_moves
            puts [format "clock gate %s: %.1f ps late, fed from %s for %.1f ps" [$gate getName] $late \
                [$best getName] $best_late]
        }
    }
}
estimate_parasitics -placement
set lates [dict values [branch_arrivals]]
puts [format "clock gates: %d moves, branches now %.1f to %.1f ps from the free registers" $gate_moves \
    [lindex [lsort -real $lates] 0] [lindex [lsort -real $lates] end]]

# ---------------------------------------------------------------- SRAM feeds again
# A gate move loads the net above it and moves the leaves' arrivals, which
# shortened the SRAM clock lead in release 1.3.  Where a level asks for
# it, each SRAM's feed is chosen again from its leaf's new arrival, with
# the delay that its buffer and wire now show in place of the estimate:
# with the estimate of macro_clock_delay the leads fell to 31 to 54 ps in
# run 104, and the SRAM pins took twice the hold buffers.
if {$macro_clock_reselect} {
    estimate_parasitics -placement
    set next_record {}
    foreach entry $macro_clock_record {
        lassign $entry inst clock_pin feed feed_arrival best
        set buffer_delay [expr {[arrival_ps [get_pins $clock_pin]] - [net_arrival $feed]}]
        set leaf_arrival [leaf_arrival $best]
        set target [expr {$leaf_arrival - $macro_clock_lead - $buffer_delay}]
        lassign [feed_net $best $target $inst] feed feed_arrival
        set buffer [driver_of [[$block findITerm $clock_pin] getNet]]
        [$buffer findITerm A] connect $feed
        lappend next_record [list $inst $clock_pin $feed $feed_arrival $best $leaf_arrival]
    }
    set macro_clock_record $next_record
    lead_rounds
    estimate_parasitics -placement
    foreach entry $macro_clock_record {
        lassign $entry inst clock_pin feed feed_arrival best leaf_arrival
        set arrival [arrival_ps [get_pins $clock_pin]]
        puts [format "macro clock again %s from %s (%.1f ps), leaf %s at %.1f ps: clock pin at %.1f ps, %.1f ps ahead" \
            [$inst getName] [$feed getName] $feed_arrival [$best getName] $leaf_arrival $arrival \
            [expr {$leaf_arrival - $arrival}]]
    }
}

# ---------------------------------------------------------------- scan chains
# With the leaves known, the chains are stitched leaf by leaf.
source $flow_dir/scan_stitch.tcl

# ---------------------------------------------------------------- spare flops held
# Now on their leaves and chains, the spare flops are held against repair
# like the rest of their clusters.
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------- constraints behind the tree
# The port budgets count from the mean arrival at the registers once the
# tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
stage_report cts_tree

# ---------------------------------------------------------------- timing repair
repair_design
repair_setup_and_hold -placement 2 {} $hold_margin

# ---------------------------------------------------------------- results
estimate_parasitics -placement
stage_report cts [list "SLVT share" [format "%.1f %% (limit %.0f %%)" [slvt_share] $slvt_share_limit]]
write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
write_verilog $layout_dir/cts.v
