# ======================================================================
# synth.tcl  Synthesis of rochlitz_ncm at the slow corner
# ======================================================================

# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS [EFFORT]
lassign $argv file_list sdc_file out_dir threads effort
set top rochlitz_ncm

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT at SS is the base library. The standard cells go first, since the
# first library sets the units (ps, fF), and the SRAM views follow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set sram_libs {}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128 fakeram_32x46} {
    lappend sram_libs $lib_dir/$macro.lib
}
read_liberty {*}$cell_libs {*}$sram_libs

# Barred cells: the platform's own list, flip-flops without a scan twin
# (only DFFHQN* is swapped to SDFH* after the floorplan), scan flops and
# latches. Clock gates stay free, since only the RTL places them.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
    SDF* DHL* DLL*
}

# ----------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------

# Registers keep their names, values and polarity, also constant or equal
# ones, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

set sources {}
set includes {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {[string match +incdir+* $line]} {
        lappend includes -include [string range $line 8 end]
    } elseif {$line ne ""} {
        lappend sources $line
    }
}
close $list_channel
read_rtl -top $top {*}$includes {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

file mkdir $out_dir
if {$effort ne ""} {
    synthesize -effort $effort -stages $out_dir/stages
} else {
    synthesize -stages $out_dir/stages
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

# ----------------------------------------------------------------------
# Cells and area by top-level instance
# ----------------------------------------------------------------------

# The netlist is flat, because a kept hierarchy renames registers past
# what the equivalence checker can pair. Registers, macros and clock gates
# carry the path of their instance. Each other cell goes to the first unit
# whose register and macro inputs it feeds, and the rest, such as port
# buffers, to "top".
set owner [dict create]
set members [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set dot [string first . $name]
    if {$dot > 0} {
        set unit [string range $name 0 [expr {$dot - 1}]]
        dict set owner $name $unit
        dict lappend members $unit $cell
    }
}
set units [lsort -dictionary [dict keys $members]]

foreach unit $units {
    set inputs {}
    foreach pin [get_pins -of_objects [dict get $members $unit] -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend inputs $pin }
    }
    if {![llength $inputs]} continue
    foreach cell [get_fanin -to $inputs -only_cells] {
        set name [get_full_name $cell]
        if {![dict exists $owner $name]} { dict set owner $name $unit }
    }
}

foreach unit [concat $units top all] {
    foreach figure {cells flops macros area logic} { set total($unit,$figure) 0 }
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "top"}]
    set cell_area [get_property $cell area]
    foreach key [list $unit all] {
        incr total($key,cells)
        set total($key,area) [expr {$total($key,area) + $cell_area}]
        if {[get_property $cell is_macro]} {
            incr total($key,macros)
        } else {
            set total($key,logic) [expr {$total($key,logic) + $cell_area}]
            if {[string match DFF* [get_property $cell ref_name]]} { incr total($key,flops) }
        }
    }
}

set row "%-16s %8s %8s %7s %12s %12s"
set report [open $out_dir/cells_by_instance.rpt w]
puts $report [format $row instance cells flops macros area_um2 logic_um2]
foreach unit [concat $units top all] {
    puts $report [format $row $unit $total($unit,cells) $total($unit,flops) $total($unit,macros) \
        [format %.2f $total($unit,area)] [format %.2f $total($unit,logic)]]
}
close $report
