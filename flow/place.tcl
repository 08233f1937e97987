# ======================================================================
# place.tcl  Scan swap, global placement and timing
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/db_queries.tcl
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $thread_count

read_db $layout_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------- scan swap
source $flow_dir/scan_swap.tcl

# ---------------------------------------------------------------- first placement
# Routability swells cells where routes crowd: without it the corners of
# the filter state and I+N SRAMs overflowed at global route, and the
# detours cost the filter's multiplier 220 ps.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# The scan chains are stitched in the clock tree stage, in the order of
# the tree's leaves: until then every SI pin stays open.

# ---------------------------------------------------------------- spare cells
source $flow_dir/spares.tcl

# ---------------------------------------------------------------- ties, port buffers and repair
# Synthesis shares one tie cell of each kind across the die, over the
# macros' write masks too: each load gets its own beside it.
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
buffer_ports -buffer_cell $port_buffer

# Long unit-to-unit wires leave slew and load misses
# that placement alone does not mend.
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- setup repair
# A level whose clock the placed netlist misses by more than a few percent
# sizes and buffers here in LVT, so that SLVT is left for the paths that
# still need it behind the clock tree.
if {$place_setup_repair} {
    set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use $dont_use_cells
}

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
set report $layout_dir/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count $worst_paths -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $layout_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/place_electrical.txt

# ---------------------------------------------------------------- region density
# Density of a region is the area of every cell whose center lies in its
# boxes over the boxes' area less the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $layout_dir/region_density.txt w]
puts $record "region       cells um2  free um2  density"
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set free 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set free [expr {$free + double($x1 - $x0) * ($y1 - $y0)}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set bbox [$inst getBBox]
            set dx [expr {min($x1, [$bbox xMax]) - max($x0, [$bbox xMin])}]
            set dy [expr {min($y1, [$bbox yMax]) - max($y0, [$bbox yMin])}]
            if {$dx > 0 && $dy > 0} {
                set free [expr {$free - double($dx) * $dy}]
            }
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
    puts $record [format "%-12s %9.1f  %8.1f  %7.3f" [$region getName] \
        [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {$used / $free}]]
}
close $record

# ---------------------------------------------------------------- results
write_db $layout_dir/place.odb
write_def $layout_dir/placed.def
write_verilog $layout_dir/placed.v
