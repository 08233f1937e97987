# ======================================================================
# route_notes.tcl  Overflow left by an incremental global route
# ======================================================================

# laypnr prints no congestion table after an incremental global route.
# It ends with a note of the gcell edges still over capacity (GRT-9010),
# and with none when the route is clean.
proc incremental_overflow {text} {
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed} $text -> edges]} {
        return $edges
    }
    return 0
}
