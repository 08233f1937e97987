# ======================================================================
# cts.tcl  Clock trees, scan chains, scan enable tree and timing repair
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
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

# ---------------------------------------------------------------- macro clock pins back
# Each SRAM takes a leaf buffer of its own beside its clock pins, fed by
# the net that feeds the leaf buffer nearest to them.  A leaf is a net
# behind buffers alone, never a clock gate, that reaches a register.
set dbu [$block getDbUnitsPerMicron]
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
    set feed $root
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} {
            set feed [[[$driver getInst] findITerm A] getNet]
        }
    }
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
    puts [format "macro clock %s from %s, %.1f um from the leaf %s" [$inst getName] [$feed getName] \
        [expr {$best_distance / double($dbu)}] [$best getName]]
}

# ---------------------------------------------------------------- scan chains
# With the leaves known, the chains are stitched leaf by leaf.
source $flow_dir/scan_stitch.tcl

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
