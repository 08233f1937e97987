# ======================================================================
# spares.tcl  Spare cell clusters on a grid, placed and fixed
# ======================================================================

# Sourced by the placement stage after global placement.  A cluster's
# cells abut in one row, in the order of the spare_cells table.  Its
# tie-low cell holds every gate input and the flop's D.  The flop takes
# scan_en on SE and the clock port of the register nearest to it on CLK,
# so that the tree builder hangs it on a leaf of that clock, and the
# clock tree stage stitches it into that leaf's chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]

set cluster_masters {}
foreach {kind master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_masters $kind$index $master
    }
}
set cluster_width 0
foreach {name master} $cluster_masters {
    incr cluster_width [$master getWidth]
}

# ---------------------------------------------------------------- keep-outs
# Macro halos, and the strip beside each SRAM's pin edge where the hold
# buffers of its inputs stand.  A macro's pin edge is the side that its
# signal pins lie on.
set keepouts {}
set strips {}
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round($spare_strip * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
        incr pins
    }
    if {$pins == 0} {
        continue
    }
    if {$pin_x / $pins < ($x0 + $x1) / 2.0} {
        lappend strips [list [expr {$x0 - $strip}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}] -1]
    } else {
        lappend strips [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $strip}] [expr {$y1 + $halo}] 1]
    }
}
foreach box $strips {
    lappend keepouts [lrange $box 0 3]
}

# ---------------------------------------------------------------- narrow pin channels
# Beyond a strip, the free width up to the next keep-out or the core edge
# that faces it.  Where that is less than a cluster, the channel from the
# SRAM's edge to the facing keep-out takes the channel reach.
set core [$block getCoreArea]
set narrow_channels {}
foreach box $strips {
    lassign $box x0 y0 x1 y1 side
    set outer [expr {$side < 0 ? $x0 : $x1}]
    set facing [expr {$side < 0 ? [$core xMin] : [$core xMax]}]
    foreach other $keepouts {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1} {
            continue
        }
        if {$side < 0 && $ox1 <= $outer} {
            set facing [expr {max($facing, $ox1)}]
        } elseif {$side > 0 && $ox0 >= $outer} {
            set facing [expr {min($facing, $ox0)}]
        }
    }
    if {abs($facing - $outer) < $cluster_width} {
        set inner [expr {$side < 0 ? $x1 : $x0}]
        lappend narrow_channels [list [expr {min($inner, $facing)}] $y0 [expr {max($inner, $facing)}] $y1]
    }
}

proc in_narrow_channel {px py} {
    global narrow_channels
    foreach box $narrow_channels {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------- free row spans
# Each row's free spans, with the keep-outs and the fixed cells (taps and
# end caps) taken out.  row_spans holds {y height orient {x0 x1 ...}}.
proc cut_spans {spans x0 x1} {
    set result {}
    foreach {start end} $spans {
        if {$x1 <= $start || $x0 >= $end} {
            lappend result $start $end
            continue
        }
        if {$x0 > $start} {
            lappend result $start $x0
        }
        if {$x1 < $end} {
            lappend result $x1 $end
        }
    }
    return $result
}

set fixed_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [$box xMin] [$box xMax]]
    foreach area [concat $keepouts $fixed_cells] {
        lassign $area ax0 ay0 ax1 ay1
        if {$ay1 > $y0 && $ay0 < $y1} {
            set spans [cut_spans $spans $ax0 $ax1]
        }
    }
    lappend row_spans [list $y0 [expr {$y1 - $y0}] [$row getOrient] [$box xMin] $spans]
}

# ---------------------------------------------------------------- slots
# The nearest place to a point, x plus y, at which a whole cluster fits
# in one row's free span on the site grid.  Returns {distance row x}.
proc nearest_slot {px py {width {}}} {
    global row_spans cluster_width site
    if {$width eq {}} {
        set width $cluster_width
    }
    set best {}
    foreach row $row_spans index [lsearch -all $row_spans *] {
        lassign $row y height orient origin spans
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$best ne {} && $dy >= [lindex $best 0]} {
            continue
        }
        foreach {start end} $spans {
            set low [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
            set high [expr {$end - $width}]
            if {$high < $low} {
                continue
            }
            set x [expr {$px - $width / 2}]
            set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
            set x [expr {min(max($x, $low), $origin + (($high - $origin) / $site) * $site)}]
            if {$x < $low} {
                continue
            }
            set distance [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $index $x]
            }
        }
    }
    return $best
}

# ---------------------------------------------------------------- clock of the nearest register
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend registers [list {*}[center_of $inst] $clock]
    }
}

proc nearest_clock {px py} {
    global registers
    set best {}
    foreach register $registers {
        lassign $register x y clock
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $clock]
        }
    }
    set port [clock_port [[lindex $best 1] getNet]]
    if {$port eq {}} {
        error "spares: the register nearest to ($px, $py) has no clock port"
    }
    return $port
}

# ---------------------------------------------------------------- cluster placement
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set spare_record {}

proc place_cluster {slot origin} {
    global block dbu row_spans cluster_masters cluster_width spare_count spare_record scan_enable spare_flop_clock
    lassign $slot distance index x
    lassign [lindex $row_spans $index] y height orient row_x spans
    set spans [cut_spans $spans $x [expr {$x + $cluster_width}]]
    lset row_spans $index [list $y $height $orient $row_x $spans]

    set cluster $spare_count
    incr spare_count
    set low [odb::dbNet_create $block spare_${cluster}_low]
    set center_x [expr {$x + $cluster_width / 2}]
    set center_y [expr {$y + $height / 2}]
    set clock $spare_flop_clock
    if {$clock eq {}} {
        set clock [nearest_clock $center_x $center_y]
    }
    # A cluster joins a fence's group only when the fence holds all of it,
    # because the placement check fails on a member beyond the fence.
    set group {}
    set right [expr {$x + $cluster_width}]
    set top [expr {$y + $height}]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $right <= [$box xMax]
                && $y >= [$box yMin] && $top <= [$box yMax]
                && [llength [$region getGroups]] > 0} {
                set group [lindex [$region getGroups] 0]
            }
        }
    }

    set left $x
    foreach {name master} $cluster_masters {
        set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        if {$group ne {}} {
            $group addInst $inst
        }
        incr left [$master getWidth]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[string match tie* $name]} {
                    $iterm connect $low
                }
            } elseif {$pin eq "CLK"} {
                $iterm connect [[$block findBTerm $clock] getNet]
            } elseif {$pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {$pin ne "SI"} {
                $iterm connect $low
            }
        }
        # The tree builder stops on a held flop, so the flop is held only
        # once the clock tree stage has stitched it.
        if {![string match flop* $name]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    lappend spare_record [list $cluster $origin [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] $clock \
        [expr {$distance / double($dbu)}]]
}

# Grid points first, on rows spare_pitch apart with every other column
# point taken, alternately, so that the points form a square turned by
# 45 degrees: a point of the core then lies within one pitch (x plus y)
# of a grid point.  The grid is centered on the core.  Each grid point
# takes the nearest slot within half a pitch, and one whose half pitch
# is all macro or keep-out stays empty.
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
        set x [expr {$x_first + $column * $pitch}]
        set y [expr {$y_first + $row * $pitch}]
        set slot [nearest_slot $x $y]
        if {$slot ne {} && [lindex $slot 0] <= $pitch / 2} {
            place_cluster $slot grid
        }
    }
}
set grid_count $spare_count

# ---------------------------------------------------------------- reach
# Points of the free rows, a micron apart along every fourth row height
# and the top one, must lie within the reach of a cluster's center, or
# within the channel reach in a narrow pin channel.  A point beyond them
# takes a cluster at the free slot nearest to a point half a reach
# beyond it, away from the nearest cluster, so that the new cluster also
# covers the ground behind, or else at the slot nearest to the point.  A
# point that no slot serves is counted.
set reach [expr {round(($spare_reach - 1.0) * $dbu)}]
set channel_reach [expr {round(($spare_channel_reach - 1.0) * $dbu)}]
set step [expr {round(1.0 * $dbu)}]
set centers [lmap entry $spare_record {list [expr {round([lindex $entry 2] * $dbu)}] [expr {round([lindex $entry 3] * $dbu)}]}]
set unreached 0
set channel_points 0
set levels [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set sampled [dict create]
foreach level $levels index [lsearch -all $levels *] {
    if {$index % 4 == 0 || $index == [llength $levels] - 1} {
        dict set sampled $level 1
    }
}

proc slot_distance {slot px py} {
    global row_spans cluster_width
    lassign [lindex $row_spans [lindex $slot 1]] y height
    return [expr {abs([lindex $slot 2] + $cluster_width / 2 - $px) + abs($y + $height / 2 - $py)}]
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $sampled [$box yMin]]} {
        continue
    }
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set px [expr {[$box xMin] + $step / 2}]} {$px < [$box xMax]} {incr px $step} {
        set nearest {}
        foreach center $centers {
            lassign $center cx cy
            set distance [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
                set nearest_center $center
            }
        }
        set limit $reach
        if {[in_narrow_channel $px $py]} {
            set limit $channel_reach
            incr channel_points
        }
        if {$nearest ne {} && $nearest <= $limit} {
            continue
        }
        set slot {}
        if {$nearest ne {}} {
            lassign $nearest_center cx cy
            set scale [expr {0.5 * $reach / max(1.0, abs($px - $cx) + abs($py - $cy))}]
            set beyond [nearest_slot [expr {round($px + ($px - $cx) * $scale)}] [expr {round($py + ($py - $cy) * $scale)}]]
            if {$beyond ne {} && [slot_distance $beyond $px $py] <= $limit} {
                set slot $beyond
            }
        }
        if {$slot eq {}} {
            set slot [nearest_slot $px $py]
        }
        if {$slot eq {} || [slot_distance $slot $px $py] > $limit} {
            incr unreached
            continue
        }
        place_cluster $slot added
        lassign [lindex $spare_record end] cluster origin cx cy
        lappend centers [list [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]]
    }
}

# ---------------------------------------------------------------- ctrl_clk flops
# Of the clusters nearest the mean place of the ctrl_clk registers, the set
# that leaves the farthest ctrl_clk register closest to one of them takes
# one more flop on ctrl_clk each, in the free slot nearest to the cluster,
# and in its region if it has one. The nearest clusters alone left the
# register port's outlying synchronizer beyond reach.
set ctrl_x 0.0
set ctrl_y 0.0
set ctrl_places {}
foreach register $registers {
    lassign $register x y clock
    if {[clock_port [$clock getNet]] eq "ctrl_clk"} {
        set ctrl_x [expr {$ctrl_x + $x}]
        set ctrl_y [expr {$ctrl_y + $y}]
        lappend ctrl_places [list $x $y]
    }
}
set ctrl_registers [llength $ctrl_places]

# worst reach of the ctrl_clk registers to a set of clusters, in dbu
proc ctrl_reach {places clusters} {
    global dbu
    set worst 0.0
    foreach place $places {
        lassign $place x y
        set best Inf
        foreach entry $clusters {
            set distance [expr {abs([lindex $entry 2] * $dbu - $x) + abs([lindex $entry 3] * $dbu - $y)}]
            set best [expr {min($best, $distance)}]
        }
        set worst [expr {max($worst, $best)}]
    }
    return $worst
}

# every choice of COUNT entries of LIST, in list order
proc choices {list count} {
    if {$count == 0} {
        return [list {}]
    }
    set result {}
    for {set i 0} {$i <= [llength $list] - $count} {incr i} {
        foreach rest [choices [lrange $list [expr {$i + 1}] end] [expr {$count - 1}]] {
            lappend result [concat [list [lindex $list $i]] $rest]
        }
    }
    return $result
}

set ctrl_flops {}
if {$spare_ctrl_flops > 0} {
    if {$ctrl_registers == 0} {
        error "spares: no ctrl_clk register to place the ctrl_clk spare flops by"
    }
    set ctrl_x [expr {$ctrl_x / $ctrl_registers}]
    set ctrl_y [expr {$ctrl_y / $ctrl_registers}]
    set by_distance [lsort -real -index 0 [lmap entry $spare_record {
        list [expr {abs([lindex $entry 2] * $dbu - $ctrl_x) + abs([lindex $entry 3] * $dbu - $ctrl_y)}] $entry
    }]]
    set nearest [lrange $by_distance 0 [expr {$spare_ctrl_flops + 5}]]
    set chosen {}
    set chosen_reach Inf
    foreach choice [choices $nearest $spare_ctrl_flops] {
        set reach [ctrl_reach $ctrl_places [lmap candidate $choice {lindex $candidate 1}]]
        if {$reach < $chosen_reach} {
            set chosen $choice
            set chosen_reach $reach
        }
    }
    set flop_master [[$block findInst spare_0_flop0] getMaster]
    set flop_width [$flop_master getWidth]
    foreach candidate $chosen {
        lassign [lindex $candidate 1] cluster origin cx cy
        set slot [nearest_slot [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}] $flop_width]
        if {$slot eq {}} {
            error "spares: no free slot for a ctrl_clk flop beside cluster $cluster"
        }
        lassign $slot distance index x
        lassign [lindex $row_spans $index] y height orient row_x spans
        lset row_spans $index [list $y $height $orient $row_x [cut_spans $spans $x [expr {$x + $flop_width}]]]
        set sibling [$block findInst spare_${cluster}_flop0]
        set low [$block findNet spare_${cluster}_low]
        set inst [odb::dbInst_create $block $flop_master spare_${cluster}_flop1]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {[$sibling getGroup] ne "NULL"} {
            [$sibling getGroup] addInst $inst
        }
        $low setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || $pin eq "SI"} {
                continue
            }
            switch -- $pin {
                CLK     { $iterm connect [[$block findBTerm ctrl_clk] getNet] }
                SE      { $iterm connect $scan_enable }
                default { $iterm connect $low }
            }
        }
        $low setDoNotTouch 1
        lappend ctrl_flops [list $cluster [expr {($x + $flop_width / 2) / double($dbu)}] \
            [expr {($y + $height / 2) / double($dbu)}] [expr {$distance / double($dbu)}]]
    }
}
global_connect

# ---------------------------------------------------------------- record
set spare_width [expr {$spare_count * $cluster_width}]
if {[llength $ctrl_flops]} {
    incr spare_width [expr {[llength $ctrl_flops] * $flop_width}]
}
set area [expr {$spare_width * [[lindex $cluster_masters 1] getHeight] / double($dbu * $dbu)}]
set record [open $::env(LAYOUT_DIR)/spare_cells.txt w]
puts $record [format "clusters        %d (%d on the grid, %d added for reach)" $spare_count $grid_count \
    [expr {$spare_count - $grid_count}]]
puts $record [format "cluster width   %.3f um" [expr {$cluster_width / double($dbu)}]]
puts $record [format "spare area      %.2f um2" $area]
puts $record [format "narrow channels %d, %d sampled points in them" [llength $narrow_channels] $channel_points]
puts $record [format "unreached       %d sampled points" $unreached]
puts $record ""
puts $record "cluster  origin  x um      y um      clock     slot distance um"
foreach entry $spare_record {
    lassign $entry cluster origin x y clock distance
    puts $record [format "%7d  %-6s  %8.3f  %8.3f  %-8s  %6.3f" $cluster $origin $x $y $clock $distance]
}
if {[llength $ctrl_flops]} {
    puts $record ""
    puts $record [format "ctrl_clk flops beside the clusters near (%.3f, %.3f), the mean of %d ctrl_clk registers, that reach them all within %.2f um" \
        [expr {$ctrl_x / $dbu}] [expr {$ctrl_y / $dbu}] $ctrl_registers [expr {$chosen_reach / $dbu}]]
    puts $record "cluster  x um      y um      slot distance um"
    foreach entry $ctrl_flops {
        lassign $entry cluster x y distance
        puts $record [format "%7d  %8.3f  %8.3f  %6.3f" $cluster $x $y $distance]
    }
}
close $record
puts [format "spares: %d clusters, %d ctrl_clk flops, %.2f um2" $spare_count [llength $ctrl_flops] $area]
