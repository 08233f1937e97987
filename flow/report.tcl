# ======================================================================
# report.tcl  Stage report of timing, clocks, cells and run
# ======================================================================

set stage_start [clock milliseconds]

# stage_report STAGE LINES writes STAGE_report.txt, with LINES as more
# label and value pairs.
proc stage_report {stage {lines {}}} {
    global layout_dir worst_paths timing_corners stage_start
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file $layout_dir/${stage}_report.txt

    # ------------------------------------------------------------ cells
    set counts [dict create L 0 SL 0 R 0]
    set cells 0
    set area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
            dict incr counts $flavor
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

    # ------------------------------------------------------------ timing
    set record [open $file w]
    puts $record [format "%-28s %s" stage $stage]
    puts $record [format "%-28s %.2f ps" "setup WNS at ss" [sta::worst_slack -max -scene ss]]
    with_output_to_variable tns {report_tns -max}
    puts $record [format "%-28s %s" "setup TNS" [string trim $tns]]
    foreach corner [dict keys $timing_corners] {
        puts $record [format "%-28s %.2f ps" "worst hold at $corner" [sta::worst_slack -min -scene $corner]]
    }
    with_output_to_variable tns {report_tns -min}
    puts $record [format "%-28s %s" "hold TNS" [string trim $tns]]
    puts $record [format "%-28s %d" "standard cells" $cells]
    puts $record [format "%-28s %.1f um2" "standard cell area" $cell_area]
    dict for {flavor count} $counts {
        puts $record [format "%-28s %d (%.1f %%)" "cells in $flavor" $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    puts $record [format "%-28s %.2f %%" utilization [expr {100.0 * $area / $core_area}]]
    foreach {label value} $lines {
        puts $record [format "%-28s %s" $label $value]
    }
    puts $record [format "%-28s %.1f s" "run time" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
    set memory [lindex [regexp -inline {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
    puts $record [format "%-28s %.2f GB" "peak memory" [expr {$memory / 1048576.0}]]
    puts $record ""
    close $record

    # ------------------------------------------------------------ clocks and paths
    foreach corner [dict keys $timing_corners] {
        with_output_to_variable text {report_clock_skew -scenes $corner}
        set record [open $file a]
        puts $record "clock skew at $corner\n$text"
        close $record
        with_output_to_variable text {report_clock_latency -scenes $corner}
        set record [open $file a]
        puts $record "clock latency at $corner\n$text"
        close $record
    }
    report_checks -path_delay max -scenes ss -group_path_count $worst_paths -sort_by_slack \
        -format end >> $file
    report_checks -path_delay min -scenes ff -group_path_count $worst_paths -sort_by_slack \
        -format end >> $file
    report_checks -path_delay max -scenes ss -group_path_count $worst_paths -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $layout_dir/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/${stage}_electrical.txt
    puts [exec head -20 $file]
}

# write_congestion_map FILE LAYERS writes, for each gcell of the last
# global route, the tracks used and available in each direction, summed
# over LAYERS (first-last).
proc write_congestion_map {file layers} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    lassign [split $layers -] first last
    set first_level [[$tech findLayer $first] getRoutingLevel]
    set last_level [[$tech findLayer $last] getRoutingLevel]
    set routing {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $first_level && $level <= $last_level} {
            lappend routing $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
        }
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set record [open $file w]
    puts $record [format "# gcells %d x %d, database units per um %d" \
                      [llength $xs] [llength $ys] [$block getDbUnitsPerMicron]]
    puts $record "# x y h_usage h_capacity v_usage v_capacity"
    for {set j 0} {$j < [llength $ys]} {incr j} {
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set sum [dict create h_usage 0 h_capacity 0 v_usage 0 v_capacity 0]
            foreach {layer direction} $routing {
                dict incr sum ${direction}_usage [expr {int([$grid getUsage $layer $i $j])}]
                dict incr sum ${direction}_capacity [expr {int([$grid getCapacity $layer $i $j])}]
            }
            puts $record [format "%d %d %d %d %d %d" [lindex $xs $i] [lindex $ys $j] \
                              [dict get $sum h_usage] [dict get $sum h_capacity] \
                              [dict get $sum v_usage] [dict get $sum v_capacity]]
        }
    }
    close $record
}
