# ======================================================================
# eco.tcl  Late change on the routed database
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
source $flow_dir/repair.tcl
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/report.tcl
source [file join $flow_dir .. tools route_notes.tcl]
source $flow_dir/reroute.tcl

set_thread_count $thread_count

read_db $::env(START_DB)
write_db $layout_dir/start.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- start state
set filler_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr filler_count
    }
}
remove_fillers

set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] \
        [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- edit
global_route -start_incremental
source $::env(ECO_EDIT)

# ---------------------------------------------------------------- seed places
# Each new cell starts at the mean of the old pins it meets (the drivers
# of its inputs, the registers it feeds) and of its new neighbours,
# relaxed a few rounds, then spread into the accumulator region.  The
# partial blockage that held the region at its density is gone after
# the finish stage, so the region's boxes give the room.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

set accumulator [$block findRegion accumulator]
if {$accumulator eq "NULL"} {
    error "eco: the database has no accumulator region"
}
set region_boxes [lmap box [$accumulator getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]

set added [dict create]
foreach name $eco_added {
    dict set added $name 1
}
set anchors [dict create]
set neighbours [dict create]
foreach name $eco_added {
    set inst [$block findInst $name]
    set points {}
    set others {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set output [$term isOutputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ($output == [$other isOutputSignal])} {
                continue
            }
            if {[dict exists $added [$other_inst getName]]} {
                lappend others [$other_inst getName]
            } else {
                lappend points [inst_center $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    dict set anchors $name $points
    dict set neighbours $name $others
}

set region_box [lindex $region_boxes 0]
set place [dict create]
foreach name $eco_added {
    lassign $region_box x0 y0 x1 y1
    dict set place $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach name $eco_added {
        set xs 0.0
        set ys 0.0
        set count 0
        foreach point [concat [dict get $anchors $name] \
                           [lmap other [dict get $neighbours $name] {dict get $place $other}]] {
            lassign $point x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
        if {$count == 0} {
            dict set next $name [dict get $place $name]
        } else {
            dict set next $name [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
        }
    }
    set place $next
}

# Each cell goes to the region box nearest its seed.  Inside a box the
# cells keep the order of their seeds in x but are spread evenly over
# its width, since clamped to the edge that faces their registers they
# crowded one band of gcells (30 edges over capacity).
set box_cells [dict create]
foreach name $eco_added {
    lassign [dict get $place $name] x y
    set best -1
    set best_distance -1
    foreach box $region_boxes index [lsearch -all $region_boxes *] {
        lassign $box x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    dict lappend box_cells $best [list $name $x $y]
}
dict for {index cells} $box_cells {
    lassign [lindex $region_boxes $index] x0 y0 x1 y1
    set count [llength $cells]
    set rank 0
    foreach cell [lsort -integer -index 1 $cells] {
        lassign $cell name x y
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set x [expr {round($x0 + ($x1 - $x0 - [$master getWidth]) * ($rank + 0.5) / $count)}]
        set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr rank
    }
}

# ---------------------------------------------------------------- legalize
# Every start cell is locked, so only new cells move; each keeps its own
# status again afterwards.  The new cells get a site of padding on each
# side, which leaves their pins room for wiring.
proc legalize_new {} {
    global block start_place eco_added eco_padding
    set padded [get_cells $eco_added]
    set_placement_padding -instances $padded -left $eco_padding -right $eco_padding
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_place $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -instances $padded -left 0 -right 0
}
legalize_new
global_connect

# ---------------------------------------------------------------- timing of the new logic
estimate_parasitics -placement
set new_endpoints {}
foreach {name net} $eco_registers {
    lappend new_endpoints [get_pins [string map [list {[} {\[} {]} {\]}] $name]/D]
}

proc endpoint_slack {pins delay scene} {
    set ends [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {$ends eq {}} {
        error "eco: no timing path ends at the changed registers"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set setup_before [endpoint_slack $new_endpoints max ss]
set hold_before [expr {min([endpoint_slack $new_endpoints min ss], [endpoint_slack $new_endpoints min ff])}]
puts [format "eco: new logic at placement: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair may change the new cells and the nets that the edit touched
# alone: every start cell and every other net is held by dont_touch,
# which is taken off again before writing.
set repaired 0
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $eco_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set held_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
    repair_design -slew_margin $slew_margin
    if {$setup_before < $setup_margin} {
        repair_setup {}
    }
    repair_hold $hold_margin
    foreach inst $held_insts {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    # Repair may also remove a new buffer, so the new cells are counted
    # again from the database.
    set edit_added [llength $eco_added]
    set eco_added {}
    set added [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $start_place [$inst getName]]} {
            lappend eco_added [$inst getName]
            dict set added [$inst getName] 1
        }
    }
    set repaired [expr {[llength $eco_added] - $edit_added}]
    legalize_new
    global_connect
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- moved cells and touched nets
set moved 0
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] && [lindex [dict get $start_place $name] 4] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[dict exists $start_place $name]
        && [lrange [dict get $start_place $name] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                dict set eco_nets [[$term getNet] getName] 1
            }
        }
    }
}
foreach name $eco_added {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set eco_nets [$net getName] 1
        }
    }
}
if {$resized ne {}} {
    error "eco: [llength $resized] start cells were resized, such as [lindex $resized 0]"
}

# ---------------------------------------------------------------- global route
set rerouted [reroute_nets [dict keys $eco_nets] eco $layout_dir/eco_congestion.rpt]
set overflow 0
set setup_after [endpoint_slack $new_endpoints max ss]
set hold_after [expr {min([endpoint_slack $new_endpoints min ss], [endpoint_slack $new_endpoints min ff])}]

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations 0
if {[file exists $layout_dir/eco_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $layout_dir/eco_drc.rpt]]
}

# ---------------------------------------------------------------- fill and supplies
filler_placement $filler_cells
set filler_after 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr filler_after
    }
}
global_connect
check_placement

# ---------------------------------------------------------------- results
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_cells $layout_dir/final.v
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
set setup_final [endpoint_slack $new_endpoints max ss]
set hold_final [expr {min([endpoint_slack $new_endpoints min ss], [endpoint_slack $new_endpoints min ff])}]
stage_report eco [list \
    "cells added" [llength $eco_added] \
    "repair cells" $repaired \
    "cells removed" [llength $eco_removed] \
    "start cells moved" $moved \
    "nets rerouted" $rerouted \
    "fillers" "$filler_count before, $filler_after after" \
    "overflow edges" $overflow \
    "DRC violations" $violations \
    "new logic setup" [format "%.1f ps placed, %.1f ps global route, %.1f ps routed" \
                           $setup_before $setup_after $setup_final] \
    "new logic hold" [format "%.1f ps placed, %.1f ps global route, %.1f ps routed" \
                          $hold_before $hold_after $hold_final] \
    "SLVT share" [format "%.1f %%" [slvt_share]]]
