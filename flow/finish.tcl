# ======================================================================
# finish.tcl  Filler cells, supply pins and final views
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
source $flow_dir/repair.tcl
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/report.tcl
set_thread_count $thread_count

read_db $layout_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------- placement blockages
# The partial blockages of the floorplan hold the accumulator column's
# density for global placement alone.  They are removed here, because
# the taps that stand under them fail check_placement.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------- fill and supplies
filler_placement $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------- results
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_cells $layout_dir/final.v
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
stage_report final [list "SLVT share" [format "%.1f %%" [slvt_share]]]
