# ======================================================================
# picture.tcl  Picture of the placed layout from its DEF
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------- view
# Routing above M5 and the supply straps would hide the cells.
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Spare cell clusters in the first highlight color
select -type Inst -name spare_* -highlight 0
# The area is given, since a session without a window has no view size.
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $width -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                                  {expr {$value / double($dbu)}}] $::env(PICTURE_PNG)
