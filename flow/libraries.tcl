# ======================================================================
# libraries.tcl  Technology, cell and macro views at the slow corner
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# ---------------------------------------------------------------- Liberty
set lib_dir $platform_dir/lib/NLDM
foreach flavor $vt_flavors {
    set vt [dict get {L LVT SL SLVT R RVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
