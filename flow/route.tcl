# ======================================================================
# route.tcl  Global route, repair and detailed route
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
source $flow_dir/repair.tcl
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/report.tcl
set_thread_count $thread_count

read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------- global route
# Overflow is the router's own count, from its final congestion table or,
# after an incremental route, from its note of edges over capacity, which
# the tools folder reads.  The
# congestion report alone does not serve: a route that ends clean can
# write the previous route's report again (run 34).
proc route_overflow {text} {
    if {[regexp {Final congestion report.*?\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
             $text -> total]} {
        return $total
    }
    error "no final congestion table in the router's output"
}

source [file join $flow_dir .. tools route_notes.tcl]

# An edge left over capacity after the router's own rounds is one whose
# nets all have pins in its gcells, so no detour helps: the cells around
# it are spread by padding and legalizing, and the die is routed again.
# Runs 31 and 33 ended so at two single edges inside the scheduler's sort
# network.
proc congested_boxes {report} {
    set boxes {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [exec cat $report]] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

proc spread_cells {boxes margin padding} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spread {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]
            || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[$box xCenter] / double($dbu)}]
        set y [expr {[$box yCenter] / double($dbu)}]
        foreach congested $boxes {
            lassign $congested x0 y0 x1 y1
            if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
                lappend spread [$inst getName]
                break
            }
        }
    }
    if {$spread eq {}} {
        error "no movable cell near the congested edges"
    }
    set_placement_padding -instances [get_cells $spread] -left $padding -right $padding
    detailed_placement
    set_placement_padding -instances [get_cells $spread] -left 0 -right 0
    return [llength $spread]
}

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $layout_dir/route_congestion.rpt
set spread_report $layout_dir/route_spread.txt
set record [open $spread_report w]
for {set round 0} {1} {incr round} {
    file delete -force $congestion
    tee -variable route_text [list global_route -congestion_iterations $congestion_rounds \
                                   -congestion_report_file $congestion -verbose]
    set overflow [route_overflow $route_text]
    puts $record [format "round %d: %d congested gcell edges" $round $overflow]
    if {$overflow == 0 || $round == $spread_rounds} {
        break
    }
    set moved [spread_cells [congested_boxes $congestion] $spread_margin $spread_padding]
    puts $record [format "round %d: %d cells spread by %d sites" $round $moved $spread_padding]
}
close $record
if {$overflow > 0} {
    error "global route overflow at $overflow gcell edges after $round spreading rounds, see $congestion"
}

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $slew_margin
repair_setup_and_hold -global_routing 1 [list -hold_margin $setup_hold_margin] $route_hold_margin
file delete -force $congestion
tee -variable route_text [list global_route -end_incremental -congestion_report_file $congestion]
set overflow [incremental_overflow $route_text]
if {$overflow > 0} {
    error "global route overflow after repair at $overflow gcell edges, see $congestion"
}
estimate_parasitics -global_routing
stage_report route_global [list "overflow edges" $overflow "SLVT share" [format "%.1f %%" [slvt_share]]]

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $layout_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations 0
if {[file exists $layout_dir/route_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $layout_dir/route_drc.rpt]]
}

# ---------------------------------------------------------------- results
write_db $layout_dir/route.odb
write_def $layout_dir/routed.def
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_report route [list "overflow edges" $overflow "DRC violations" $violations "SLVT share" [format "%.1f %%" [slvt_share]]]
