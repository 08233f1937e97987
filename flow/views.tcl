# ======================================================================
# views.tcl  Hand-off views of the routed block
# ======================================================================

# VIEW_TASK chooses what one session writes: "layout" the abstract,
# parasitics and netlist; "model" the timing model of VIEW_CORNER (SS,
# TT or FF); "sdc" the resolved constraints of VIEW_MODE. Each timing
# model has a session of its own, so that no other corner's delays mix in.
source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set views_dir    $::env(VIEWS_DIR)
set task         $::env(VIEW_TASK)
set sdc_prefix   $::env(VIEW_SDC_PREFIX)
set_thread_count $thread_count

read_db $::env(FINAL_ODB)

# ---------------------------------------------------------------- layout views
if {$task eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    # Views are written from the best routed database even while the
    # router leaves violations, which the sign-off routing check lists.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
    write_spef $views_dir/$design_name.spef
    write_verilog -remove_cells $filler_cells $views_dir/$design_name.v
    exit
}

# ---------------------------------------------------------------- libraries
set corner SS
if {$task eq "model"} {
    set corner $::env(VIEW_CORNER)
}
foreach flavor $vt_flavors {
    set vt [dict get {L LVT SL SLVT R RVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_spef $views_dir/$design_name.spef
set ::clock_tree_built 1

# ---------------------------------------------------------------- constraints
if {$task eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_sdc ${sdc_prefix}_$mode.sdc
    write_sdc $views_dir/${design_name}_$mode.sdc
    exit
}

# ---------------------------------------------------------------- timing model
# The drivers of the ports are left out, since their delay would be
# counted into every arc of the model.
set port_drivers 0
read_sdc ${sdc_prefix}_func.sdc
write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib
