# ======================================================================
# macros_stacked.tcl  Stacked macro arrangement of the compact outline
# ======================================================================

source $flow_dir/macro_common.tcl

# ---------------------------------------------------------------- region widths
# Macros stack two deep against the north and south edges, and the band
# between the stacks is the middle band.  Macros whose logic lies between
# them face each other across one shared pin channel: the two bank
# columns, the energy column and the filter state, and the DMRS SRAM and
# the report queue.
set region_macro_area [dict create \
    west        0.0 \
    residual    [expr {8 * $bank_width * $bank_height}] \
    center      [expr {$list_width * $list_height}] \
    east        [expr {3 * $energy_width * $energy_height + $queue_width * $queue_height
                       + $filter_width * $filter_height}]]
set region_min_width [dict create \
    west        0.0 \
    residual    [expr {2 * $bank_width + $macro_channel}] \
    center      [expr {$list_width + 2 * $macro_channel}] \
    east        [expr {2 * $energy_width + $macro_channel}]]
set region_order {west residual center east}

set region_width_list [region_widths_derived]
lassign $region_width_list west_w residual_w center_w east_w

set region_x0 [dict create]
set x $core_x0
foreach region $region_order width $region_width_list {
    dict set region_x0 $region $x
    set x [expr {$x + $width}]
}

# ---------------------------------------------------------------- residual field
# Two bank columns, centered in the field, face each other across one
# channel.  Banks 0 and 1 stack on the north edge and 4 and 5 on the
# south edge of the west column, pins east; banks 2, 3, 6 and 7 stand the
# same way in the east column, pins west.
set columns_w [expr {2 * $bank_width + $macro_channel}]
set west_x [on_site [expr {[dict get $region_x0 residual] + ($residual_w - $columns_w) / 2.0}]]
set west_x [clear_of_tracks $west_x $bank_width]
set east_x [clear_of_tracks [on_site [expr {$west_x + $bank_width + $macro_channel}]] $bank_width]
set north_edge [north_y $bank_height]
set south_edge $core_y0
foreach x [list $west_x $east_x] orient {MY R0} first {0 2} {
    place_at [lindex $banks $first 1]              $x $north_edge $orient
    place_at [lindex $banks [expr {$first + 1}] 1] $x [expr {$north_edge - $bank_height - $macro_stack_gap}] $orient
    place_at [lindex $banks [expr {$first + 4}] 1] $x $south_edge $orient
    place_at [lindex $banks [expr {$first + 5}] 1] $x [expr {$south_edge + $bank_height + $macro_stack_gap}] $orient
}

# ---------------------------------------------------------------- east field
# The energy column stands at the west edge of the field, pins east: SSS
# on the north edge with I+N under it, DMRS on the south edge.  The filter
# state faces it from the north-east corner, and the report queue from the
# south-east corner, each flush with the east edge, so that the report
# and RSSI pins take the free part of that edge between them.
set energy_x [dict get $region_x0 east]
place_at $sss_energy  $energy_x [north_y $energy_height] MY
place_at $inoise      $energy_x [expr {[north_y $energy_height] - $energy_height - $macro_stack_gap}] MY
place_at $dmrs_energy $energy_x $core_y0 MY
set east_edge [expr {floor(($core_x1 - $core_x0) / $site_width) * $site_width + $core_x0}]
place_at $filter_state [expr {$east_edge - $filter_width}] [north_y $filter_height] R0
place_at $report_queue [on_site [expr {$east_edge - $queue_width}]] $core_y0 R0

# ---------------------------------------------------------------- center
# Cell list on the south edge, a channel west of the energy column, with
# a tapped row piece on both sides.
set x [expr {[dict get $region_x0 center] + 0.75 * $center_w - $list_width / 2.0}]
set x [expr {min($x, $energy_x - $macro_channel - $list_width)}]
set x [on_site [expr {max($x, [dict get $region_x0 center] + $macro_channel)}]]
place_at $cell_list $x $core_y0 R0

# ---------------------------------------------------------------- region boxes
# Boxes in microns: {x0 y0 x1 y1} for each region.
set region_boxes [dict create]
foreach region $region_order {
    set x0 [dict get $region_x0 $region]
    set x1 [expr {$region eq [lindex $region_order end] ? $core_x1
                  : [dict get $region_x0 [lindex $region_order [expr {[lsearch $region_order $region] + 1}]]]}]
    dict set region_boxes $region [list [list $x0 $core_y0 $x1 $core_y1]]
}

# The scheduler's fence stands against the energy column, up to the
# bottom of its north stack.
set sched_fence_x1  $energy_x
set sched_fence_top [expr {[north_y $energy_height] - $energy_height - $macro_stack_gap}]
