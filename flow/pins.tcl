# ======================================================================
# pins.tcl  Port pins, centered on their edges
# ======================================================================

# ---------------------------------------------------------------- edge order
# Ports in the order of the patterns, bus bits by index.
proc edge_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> bus index]} {
                lappend matched [list [expr {$index eq {} ? -1 : $index}] $name]
            }
        }
        foreach entry [lsort -integer -index 0 $matched] {
            lappend ports [lindex $entry 1]
        }
    }
    return $ports
}

# Pins stand at the pitch, centered on the edge, each on a track of its layer.
proc place_edge {edge layer ports {middle {}}} {
    global pin_pitch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {west east}} {
        set grid [$track_grid getGridY]
        if {$middle eq {}} {
            set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
        }
    } else {
        set grid [$track_grid getGridX]
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    }
    set track_pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set step [expr {round($pin_pitch * $dbu / $track_pitch) * $track_pitch}]
    set first [expr {$middle - ([llength $ports] - 1) * $step / 2.0}]
    set first [expr {[lindex $grid 0] + round(($first - [lindex $grid 0]) / $track_pitch) * $track_pitch}]
    set position $first
    foreach port $ports {
        switch $edge {
            west  {set location [list [$die xMin] $position]}
            east  {set location [list [$die xMax] $position]}
            north {set location [list $position [$die yMax]]}
            south {set location [list $position [$die yMin]]}
        }
        place_pin -pin_name $port -layer $layer -force_to_die_boundary \
            -location [lmap value $location {expr {$value / double($dbu)}}]
        set position [expr {$position + $step}]
    }
}

# ---------------------------------------------------------------- east edge
# The filter state stands within a micron of the east edge, so the
# report and RSSI pins are centered on the longest part of that edge that
# no such macro covers.  The report pins go low, facing the report queue,
# and the RSSI pins high, where their wires come down from the middle band.
proc free_east_middle {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set covered {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] >= [$core xMax] - [$block getDbUnitsPerMicron]} {
            lappend covered [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
        }
    }
    set best {0 0}
    set low [$core yMin]
    foreach span [concat [lsort -integer -index 0 $covered] [list [list [$core yMax] [$core yMax]]]] {
        lassign $span start end
        if {$start - $low > [lindex $best 1] - [lindex $best 0]} {
            set best [list $low $start]
        }
        set low [expr {max($low, $end)}]
    }
    return [expr {([lindex $best 0] + [lindex $best 1]) / 2.0}]
}

# ---------------------------------------------------------------- edges
place_edge west  $pin_layer_h [edge_ports {re_valid re_tag re_data re_ready}]
place_edge east  $pin_layer_h [edge_ports {rpt_valid rpt_data rpt_ready rssi_valid rssi_data}] [free_east_middle]
place_edge north $pin_layer_v [edge_ports {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}]
place_edge south $pin_layer_v [edge_ports {scan_in rst_n scan_en clk ctrl_clk ctrl_rst_n scan_out}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "ports without a pin: $unplaced"
}
