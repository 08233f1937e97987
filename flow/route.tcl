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

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $layout_dir/route_congestion.rpt
file delete -force $congestion
tee -variable route_text [list global_route -congestion_iterations $congestion_rounds \
                               -congestion_report_file $congestion -verbose]
set overflow [route_overflow $route_text]
if {$overflow > 0} {
    error "global route overflow at $overflow gcell edges, see $congestion"
}

# ---------------------------------------------------------------- repair on global routes
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read without wires, they
# picked one 7 ps late at FF and hid input hold misses, so they are read
# again once the wires are estimated or extracted.
global_route -start_incremental
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
repair_design -case_ports -slew_margin $slew_margin
repair_setup_and_hold -global_routing 1 [list -hold_margin $setup_hold_margin] $route_hold_margin

# Case analysis holds scan_en constant in both modes, so the timer gives
# its tree no slew, while the tree must switch for scan.  Where the level
# asks for it, slew and load are repaired once more without that case.
if {$scan_enable_slew_repair} {
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -global_routing
    repair_design -slew_margin $slew_margin
    read_sdc $::env(SDC_FILE)
}
file delete -force $congestion
tee -variable route_text [list global_route -end_incremental -congestion_report_file $congestion]
set overflow [incremental_overflow $route_text]
if {$overflow > 0} {
    error "global route overflow after repair at $overflow gcell edges, see $congestion"
}
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
write_congestion_map $layout_dir/route_congestion_map.txt $signal_layers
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
read_sdc $::env(SDC_FILE)
stage_report route [list "overflow edges" $overflow "DRC violations" $violations "SLVT share" [format "%.1f %%" [slvt_share]]]
