# ======================================================================
# macros.tcl  Region widths and macro placement
# ======================================================================

source $flow_dir/macro_common.tcl

# ---------------------------------------------------------------- region widths
# Macros of the residual field, the accumulator column and the east field
# stand in columns flush with the north and south edges.  The accumulator
# column keeps its own, lower density.
set region_macro_area [dict create \
    west        0.0 \
    residual    [expr {8 * $bank_width * $bank_height}] \
    center      [expr {$list_width * $list_height}] \
    accumulator [expr {2 * $energy_width * $energy_height}] \
    east        [expr {$energy_width * $energy_height + $queue_width * $queue_height
                       + $filter_width * $filter_height}]]
# Macros in one column abut back to back, so the only gaps between them
# are pin channels wide enough for tapped rows.
set region_min_width [dict create \
    west        0.0 \
    residual    [expr {4 * $bank_width + 2 * $macro_channel}] \
    center      [expr {$list_width + 2 * $macro_channel}] \
    accumulator [expr {$energy_width + $macro_channel}] \
    east        [expr {2 * $energy_width + $output_strip}]]
set region_order {west residual center accumulator east}

set region_width_list [region_widths_derived]
lassign $region_width_list west_w residual_w center_w accumulator_w east_w

set region_x0 [dict create]
set x $core_x0
foreach region $region_order width $region_width_list {
    dict set region_x0 $region $x
    set x [expr {$x + $width}]
}

# ---------------------------------------------------------------- placement
# residual field: bank j north over bank j + 4 south, in two pairs of
# columns back to back, each bank's pins toward its lane
set lane_zone [expr {($residual_w - 4 * $bank_width) / 4.0}]
foreach column {0 1 2 3} orient {R0 MY R0 MY} {
    if {$column % 2 == 0} {
        set x [on_site [expr {[dict get $region_x0 residual] + ($column + 1) * $lane_zone
                              + $column * $bank_width}]]
        set x [clear_of_tracks $x [expr {2 * $bank_width}]]
    } else {
        set x [expr {$x + $bank_width}]
    }
    place_at [lindex $banks $column 1]   $x [north_y $bank_height] $orient
    place_at [lindex $banks $column+4 1] $x $core_y0 $orient
}

# center: cell list on the south edge, east of the south pins, with a
# tapped row piece on both sides
set x [expr {[dict get $region_x0 center] + 0.75 * $center_w - $list_width / 2.0}]
set x [expr {min($x, [dict get $region_x0 accumulator] - $macro_channel - $list_width)}]
set x [on_site [expr {max($x, [dict get $region_x0 center] + $macro_channel)}]]
place_at $cell_list $x $core_y0 R0

# accumulator column: SSS over DMRS energy, pins east into the
# accumulator channel
set x [dict get $region_x0 accumulator]
place_at $sss_energy  $x [north_y $energy_height] MY
place_at $dmrs_energy $x $core_y0 MY

# east field: I+N on the north edge facing the accumulator channel, the
# filter state flush with the north-east corner facing west, and the
# report queue on the south edge facing the report pins, which take the
# free south part of the east edge
set x [dict get $region_x0 east]
place_at $inoise       $x [north_y $energy_height] R0
place_at $filter_state [expr {floor(($core_x1 - $filter_width - $core_x0) / $site_width) * $site_width + $core_x0}] \
    [north_y $filter_height] R0
place_at $report_queue [on_site [expr {$core_x1 - $queue_width - $output_strip}]] $core_y0 MY

# ---------------------------------------------------------------- region boxes
# Boxes in microns: {x0 y0 x1 y1} for each region.
set accumulator_x0 [dict get $region_x0 accumulator]
set region_boxes [dict create \
    west        [list [list [dict get $region_x0 west] $core_y0 [dict get $region_x0 residual] $core_y1]] \
    residual    [list [list [dict get $region_x0 residual] $core_y0 [dict get $region_x0 center] $core_y1]] \
    center      [list [list [dict get $region_x0 center] $core_y0 $accumulator_x0 $core_y1]] \
    accumulator [list [list $accumulator_x0 [expr {$core_y0 + $energy_height}] \
                            [expr {$accumulator_x0 + $energy_width}] [expr {$core_y1 - $energy_height}]] \
                      [list [expr {$accumulator_x0 + $energy_width}] $core_y0 \
                            [dict get $region_x0 east] $core_y1]] \
    east        [list [list [dict get $region_x0 east] $core_y0 $core_x1 $core_y1]]]

# The scheduler's fence reaches up to the north energy SRAM, so that all
# of its east side above the DMRS SRAM opens onto the middle band.
set sched_fence_x1  $accumulator_x0
set sched_fence_top [expr {$core_y1 - $energy_height}]
