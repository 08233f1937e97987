# ======================================================================
# reroute.tcl  Global route again of the nets a change touched
# ======================================================================

# reroute_nets NAMES STAGE CONGESTION destroys the wires of the named nets
# and ends the incremental global route that began before the edit.  It
# stops at any overflow and returns how many of the nets exist.
proc reroute_nets {names stage congestion} {
    global reroute_text
    set block [ord::get_db_block]
    set found 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        incr found
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    file delete -force $congestion
    tee -variable reroute_text [list global_route -end_incremental -congestion_report_file $congestion]
    set overflow [incremental_overflow $reroute_text]
    if {$overflow > 0} {
        error "$stage: global route overflow at $overflow gcell edges, see $congestion"
    }
    estimate_parasitics -global_routing
    return $found
}
