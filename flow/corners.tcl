# ======================================================================
# corners.tcl  Cell and macro timing views at SS and FF
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The macros have a single typical view, which serves both corners. A
# script that needs other corners sets library_corners before sourcing.
if {![info exists library_corners]} {
    set library_corners $timing_corners
}
define_corners {*}[dict keys $library_corners]
dict for {corner tag} $library_corners {
    foreach flavor $vt_flavors {
        set vt [dict get {L LVT SL SLVT R RVT} $flavor]
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}
