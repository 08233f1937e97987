# ======================================================================
# floorplan.tcl  Outline, macros, taps, pins and power grid
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

read_verilog $::env(NETLIST)
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- netlist area
# A cell belongs to the unit named first in its path (u_capture,
# u_lane[3], ...).  Gates between units, and every gate of a netlist
# whose paths name only registers, macros and clock gates, carry no such
# name, so each is charged to the unit of the nearest named cell, found
# by a breadth-first search over nets of up to 50 pins.  Cells that no
# search reaches count toward the center.  Regions and fences both go by
# this charge.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[string first . $name] < 0} {
        return {}
    }
    return [lindex [split $name .] 0]
}

proc unit_region {unit} {
    global region_units
    foreach {region keywords} $region_units {
        foreach keyword $keywords {
            if {[string match *$keyword* $unit]} {
                return $region
            }
        }
    }
    return {}
}

set cell_unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit ne {} && [unit_region $unit] ne {}} {
        dict set cell_unit $inst $unit
        lappend queue $inst
    }
}
while {$queue ne {}} {
    set next {}
    foreach inst $queue {
        set unit [dict get $cell_unit $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                || [llength [$net getITerms]] > 50} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbor [$other getInst]
                if {![dict exists $cell_unit $neighbor]} {
                    dict set cell_unit $neighbor $unit
                    lappend next $neighbor
                }
            }
        }
    }
    set queue $next
}

# The region areas add what the scan flops will take, since the regions
# are sized for global placement, which comes after the swap.
set swap_growth [dict create]
foreach {plain scan} $scan_swap {
    foreach flavor $vt_flavors {
        set plain_master [[ord::get_db] findMaster ${plain}_ASAP7_75t_$flavor]
        set scan_master [[ord::get_db] findMaster ${scan}_ASAP7_75t_$flavor]
        if {$plain_master ne "NULL" && $scan_master ne "NULL"} {
            dict set swap_growth [$plain_master getName] \
                [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$plain_master getHeight]
                       / double($dbu * $dbu)}]
        }
    }
}

set region_cell_area [dict create]
set region_place_area [dict create]
foreach {region keywords} $region_units {
    dict set region_cell_area $region 0.0
    dict set region_place_area $region 0.0
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set region center
    if {[dict exists $cell_unit $inst]} {
        set region [unit_region [dict get $cell_unit $inst]]
    }
    dict set region_cell_area $region [expr {[dict get $region_cell_area $region] + $area}]
    if {[dict exists $swap_growth [$master getName]]} {
        set area [expr {$area + [dict get $swap_growth [$master getName]]}]
    }
    dict set region_place_area $region [expr {[dict get $region_place_area $region] + $area}]
}

# ---------------------------------------------------------------- outline
# The core is sized for the target utilization with the tap area of a
# trial floorplan, and its height is rounded to whole rows.  The die is
# exactly twice as wide as it is high.
# With margin m and a die twice as wide as high, the core is h high and
# 2h + 2m wide, so h solves 2h^2 + 2mh = area.
proc core_from_area {area} {
    global aspect_ratio core_margin row_height
    set m $core_margin
    set height [expr {(-2.0 * $m + sqrt(4.0 * $m * $m + 8.0 * $area)) / 4.0}]
    set height [expr {round($height / $row_height) * $row_height}]
    set width [expr {$aspect_ratio * ($height + 2 * $m) - 2 * $m}]
    return [list $width $height]
}

# Area of the boxes, in microns, less the macros that lie in them.
proc free_area {boxes} {
    global block dbu
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set bbox [$inst getBBox]
            set dx [expr {min($x1, [$bbox xMax] / double($dbu)) - max($x0, [$bbox xMin] / double($dbu))}]
            set dy [expr {min($y1, [$bbox yMax] / double($dbu)) - max($y0, [$bbox yMin] / double($dbu))}]
            if {$dx > 0 && $dy > 0} {
                set area [expr {$area - $dx * $dy}]
            }
        }
    }
    return $area
}

proc tap_area {} {
    global block dbu
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set total [expr {$total + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $total
}

set target [expr {$utilization_pct / 100.0}]
set derived [expr {$core_width eq {} || $core_height eq {}}]
set passes final
if {$derived} {
    lassign [core_from_area [expr {($cell_area + $macro_area) / $target}]] core_width core_height
    set passes {trial final}
}
foreach pass $passes {
    if {$pass eq "final" && $derived} {
        set trial_width $core_width
        set trial_height $core_height
        set trial_taps [tap_area]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                odb::dbInst_destroy $inst
            }
        }
        set needed [expr {($cell_area + $macro_area + $trial_taps) / $target}]
        lassign [core_from_area $needed] core_width core_height
    }
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
        -core_area [list $core_margin $core_margin \
                        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform_dir/openRoad/make_tracks.tcl
    source $flow_dir/$macro_script
    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
}

# ---------------------------------------------------------------- regions
# The regions are boxes without cells, and only a few units are fenced
# (below): the placer closes a region that holds cells to all others,
# clock tree and repair buffers too.  A partial blockage holds the
# accumulator column to its density, so that it keeps room for the late
# change.  Fencing the accumulator into its column instead walled the
# reduction off from the east field and cost 270 ps.
foreach region $region_order {
    set fence [odb::dbRegion_create $block $region]
    foreach box [dict get $region_boxes $region] {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $fence $x0 $y0 $x1 $y1
        if {$region eq "accumulator"} {
            set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            $blockage setMaxDensity [expr {100.0 * $accumulator_density}]
        }
    }
}

# ---------------------------------------------------------------- fences
# A fence is a box on its edge, twice as wide as high at the north pins
# and half the center wide at the cell list, that holds its unit at the
# fence density.
set fence_boxes [dict create]
foreach {keyword place density} $fences {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![dict exists $cell_unit $inst]
            || ![string match *$keyword* [dict get $cell_unit $inst]]} {
            continue
        }
        lappend members $inst
        set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[dict exists $swap_growth [$master getName]]} {
            set cell [expr {$cell + [dict get $swap_growth [$master getName]]}]
        }
        set area [expr {$area + $cell}]
    }
    set fence_area [expr {$area / $density}]
    if {$place eq "north"} {
        set width [expr {sqrt(2.0 * $fence_area)}]
        set middle [expr {($core_x0 + $core_x1) / 2.0}]
        set boxes [list [list [on_site [expr {$middle - $width / 2.0}]] \
                              [expr {$core_y1 - round($fence_area / $width / $row_height) * $row_height}] \
                              [on_site [expr {$middle + $width / 2.0}]] $core_y1]]
    } else {
        # The scheduler's fence is as tall as the arrangement allows beside
        # the middle band.  Half the center wide, its corner let 631 nets
        # to the accumulator out through 17 um, and global route overflowed
        # there in runs 28 to 30.
        set height [expr {floor(($sched_fence_top - $core_y0) / $row_height) * $row_height}]
        set width [expr {($fence_area + $list_width * $list_height) / $height}]
        set boxes [list [list [on_site [expr {$sched_fence_x1 - $width}]] $core_y0 $sched_fence_x1 \
                              [expr {$core_y0 + $height}]]]
    }
    set fence [odb::dbRegion_create $block ${keyword}_fence]
    foreach box $boxes {
        odb::dbBox_create $fence {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
    set group [odb::dbGroup_create $fence ${keyword}_fence]
    foreach inst $members {
        $group addInst $inst
    }
    dict set fence_boxes $keyword [list $boxes [llength $members] $area]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set taps [tap_area]
set utilization [expr {100.0 * ($cell_area + $macro_area + $taps) / $core_area}]

# ---------------------------------------------------------------- outline record
set record [open $layout_dir/floorplan_outline.txt w]
puts $record "netlist             $::env(NETLIST)"
puts $record [format "standard cells      %d" $cell_count]
puts $record [format "cell area           %.2f um2" $cell_area]
puts $record [format "macro area          %.2f um2" $macro_area]
puts $record [format "tap and endcap area %.2f um2" $taps]
puts $record [format "target utilization  %.2f %%" $utilization_pct]
if {$derived} {
    puts $record [format "trial core          %.3f x %.3f um (taps %.2f um2)" $trial_width $trial_height $trial_taps]
    puts $record [format "needed core area    (cells + macros + taps) / %.2f = %.2f um2" $target $needed]
    puts $record "outline             derived from the netlist"
} else {
    puts $record "outline             pinned in the settings"
}
puts $record [format "core                %.3f x %.3f um, %.2f um2" $core_width $core_height $core_area]
set die [$block getDieArea]
puts $record [format "die                 %.3f x %.3f um, %.2f um2" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
puts $record [format "utilization         %.2f %%" $utilization]
puts $record ""
puts $record "region       width um  cells um2  at placement um2  macros um2  free um2  density"
foreach region $region_order width $region_width_list {
    set free [free_area [dict get $region_boxes $region]]
    puts $record [format "%-12s %8.3f  %9.1f  %16.1f  %10.1f  %8.1f  %7.3f" $region $width \
        [dict get $region_cell_area $region] [dict get $region_place_area $region] \
        [dict get $region_macro_area $region] $free [expr {[dict get $region_place_area $region] / $free}]]
}
puts $record ""
puts $record "fence        cells  at placement um2  first box um                            density"
foreach {keyword place density} $fences {
    lassign [dict get $fence_boxes $keyword] boxes count area
    lassign [lindex $boxes 0] x0 y0 x1 y1
    puts $record [format "%-12s %5d  %16.1f  %8.3f %8.3f %8.3f %8.3f  %7.3f" $keyword $count $area \
        $x0 $y0 $x1 $y1 [expr {$area / [free_area $boxes]}]]
}
puts $record ""

# ---------------------------------------------------------------- middle band
# The band between the residual field's north and south macros is the
# field's only east-west passage below M5, so its M2, M4 and M6 tracks,
# less the global-route reserve and the straps, are counted against the
# nets that join a unit west of the center to one in the center or east.
set band_low $core_y0
set band_high $core_y1
set residual_box [lindex [dict get $region_boxes residual] 0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x < [lindex $residual_box 0] || $x > [lindex $residual_box 2]} {
        continue
    }
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 + $y1 > $core_y0 + $core_y1} {
        set band_high [expr {min($band_high, $y0)}]
    } else {
        set band_low [expr {max($band_low, $y1)}]
    }
}
set band [expr {$band_high - $band_low}]
set western [lrange $region_order 0 [expr {[lsearch $region_order center] - 1}]]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set west_side 0
    set east_side 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set region center
        if {[dict exists $cell_unit $inst]} {
            set region [unit_region [dict get $cell_unit $inst]]
        }
        if {$region in $western} {
            set west_side 1
        } else {
            set east_side 1
        }
    }
    incr crossing [expr {$west_side && $east_side}]
}
set usable 0.0
set band_tracks {}
foreach layer {M2 M4 M6} {
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
    set pitch [expr {([lindex $grid 1] - [lindex $grid 0]) / double($dbu)}]
    set share 1.0
    foreach {route_layer adjustment} $route_adjustment {
        if {$route_layer eq $layer} {
            set share [expr {$share - $adjustment}]
        }
    }
    foreach {strap_layer width spacing strap_pitch offset} $grid_straps {
        if {$strap_layer eq $layer} {
            set share [expr {$share - 2.0 * $width / $strap_pitch}]
        }
    }
    set tracks [expr {int($band / $pitch)}]
    lappend band_tracks "$layer $tracks"
    set usable [expr {$usable + $tracks * $share}]
    if {$layer eq "M6"} {
        set over_macros [expr {(int($core_h / $pitch) - $tracks) * $share}]
    }
}
puts $record [format "middle band         y %.3f to %.3f um, %.3f um high" $band_low $band_high $band]
puts $record [format "band tracks         %s, %.0f after reserve and straps" [join $band_tracks ", "] $usable]
puts $record [format "nets across         %d from west of the center to the center and east, %.0f %% of those tracks" \
    $crossing [expr {100.0 * $crossing / $usable}]]
puts $record [format "with M6 over macros %.0f tracks more, %.0f %%" $over_macros \
    [expr {100.0 * $crossing / ($usable + $over_macros)}]]
puts $record ""
puts $record "settings to pin the outline:"
puts $record [format "set core_width           %.3f" $core_width]
puts $record [format "set core_height          %.3f" $core_height]
puts $record [format "set region_widths        {%s}" [join [lmap w $region_width_list {format %.3f $w}] " "]]
close $record

# ---------------------------------------------------------------- pins and grid
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
