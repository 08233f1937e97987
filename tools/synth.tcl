# ======================================================================
# synth.tcl  Synthesis of rochlitz_ncm at the slow corner
# ======================================================================

# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS
lassign $argv file_list sdc_file out_dir threads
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

# Units stay grouped by instance for the cell counts, with logic
# optimised across their borders.
set_keep_hierarchy -all -across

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
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

# ----------------------------------------------------------------------
# Cells and area by top-level instance
# ----------------------------------------------------------------------

# Cells outside every unit, such as buffers between units, count as "top".
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
    if {[lsearch -exact $units $unit] < 0} {
        lappend units $unit
        foreach figure {cells flops macros area logic} { set total($unit,$figure) 0 }
    }
    set cell_area [get_property $cell area]
    incr total($unit,cells)
    set total($unit,area) [expr {$total($unit,area) + $cell_area}]
    if {[get_property $cell is_macro]} {
        incr total($unit,macros)
    } else {
        set total($unit,logic) [expr {$total($unit,logic) + $cell_area}]
        if {[string match DFF* [get_property $cell ref_name]]} { incr total($unit,flops) }
    }
}

set row "%-16s %8s %8s %7s %12s %12s"
set report [open $out_dir/cells_by_instance.rpt w]
puts $report [format $row instance cells flops macros area_um2 logic_um2]
foreach figure {cells flops macros area logic} { set total(all,$figure) 0 }
foreach unit [concat [lsort -dictionary $units] all] {
    if {$unit ne "all"} {
        foreach figure {cells flops macros area logic} {
            set total(all,$figure) [expr {$total(all,$figure) + $total($unit,$figure)}]
        }
    }
    puts $report [format $row $unit $total($unit,cells) $total($unit,flops) $total($unit,macros) \
        [format %.2f $total($unit,area)] [format %.2f $total($unit,logic)]]
}
close $report
