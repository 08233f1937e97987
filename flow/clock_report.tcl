# ======================================================================
# clock_report.tcl  Clock arrival, port registers and slew by corner
# ======================================================================

set flow_dir [file dirname [info script]]

# ---------------------------------------------------------------- corners
# The typical corner is read for the clock slew alone.
set library_corners {ss SS tt TT ff FF}
source $flow_dir/corners.tcl

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimate_parasitics -placement

# ---------------------------------------------------------------- sinks
# Rising-edge flip-flops of each clock.  Macros and clock gates are not
# sinks of the tree.  The SRAMs are known by their masters, since the
# timer's is_macro property reads 0 for them: up to release 1.4 their 14
# clock pins were counted with the registers.
proc sinks_of {clock} {
    global macro_masters
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $macro_masters} {
            continue
        }
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# arrival_ps PIN CORNER: midway between the early and late rising arrival
proc arrival_ps {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin] ($corner): $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# ---------------------------------------------------------------- port registers
# Registers at the end of a path from a data input, or at the start of
# a path to a data output, of the functional mode.
set data_inputs  [get_ports {re_valid re_data* re_tag* rpt_ready reg_req reg_we reg_addr* reg_wdata*}]
set data_outputs [get_ports {re_ready rpt_valid rpt_data* rssi_valid rssi_data* reg_ack reg_rdata*}]
set port_cells [dict create]
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [[[$end path] pin] instance]] 1
}
foreach end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [[lindex [[$end path] pins] end] instance]] 1
}

# ---------------------------------------------------------------- report
set record [open $::env(CLOCK_REPORT) w]
puts $record "database $::env(CLOCK_DB)"
puts $record "parasitics estimated from placement"
foreach clock {clk ctrl_clk} {
    set sinks [sinks_of $clock]
    if {$sinks eq {}} {
        error "clock $clock reaches no register"
    }
    set at_ports {}
    foreach pin $sinks {
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
            lappend at_ports $pin
        }
    }
    foreach corner [dict keys $library_corners] {
        set arrivals [lmap pin $sinks {arrival_ps $pin $corner}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set sorted [lsort -real $arrivals]
        puts $record [format "arrival  %-3s %-9s sinks %6d  mean %8.2f  min %8.2f  max %8.2f" \
            $corner $clock [llength $sinks] $mean [lindex $sorted 0] [lindex $sorted end]]
        set worst 0.0
        set worst_pin none
        foreach pin $at_ports {
            set offset [expr {abs([arrival_ps $pin $corner] - $mean)}]
            if {$offset >= $worst} {
                set worst $offset
                set worst_pin [get_full_name $pin]
            }
        }
        puts $record [format "port     %-3s %-9s registers %4d  offset %8.2f  at %s" \
            $corner $clock [llength $at_ports] $worst $worst_pin]
    }

    # clock pin slew at the typical corner
    set worst 0.0
    set worst_pin none
    foreach pin $sinks {
        with_output_to_variable text {report_slews -scenes tt $pin}
        if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+) v (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
            error "no slew at [get_full_name $pin]: $text"
        }
        set slew [tcl::mathfunc::max $rise_early $rise_late $fall_early $fall_late]
        if {$slew >= $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $record [format "slew     tt  %-9s sinks %6d  max %8.2f  at %s" $clock [llength $sinks] $worst $worst_pin]
}
close $record
puts [exec cat $::env(CLOCK_REPORT)]
