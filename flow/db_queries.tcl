# ======================================================================
# db_queries.tcl  Database queries shared by the layout stages
# ======================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port of a clock net, found back through clock gates, buffers
# and inverters.
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$port ne {} || ![$iterm isOutputSignal]} {
            continue
        }
        foreach input {CLK A} {
            set source [[$iterm getInst] findITerm $input]
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                set port [clock_port [$source getNet]]
                break
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}
