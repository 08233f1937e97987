# ======================================================================
# check_place.tcl  Constraints, macros and supplies before routing
# ======================================================================

# CHECK_ODB is the floorplan, whose grid, taps and macros must be joined
# in metal, or the placed design after the clock tree stage, whose
# constraints, macros and supply pins are checked; global placement
# leaves cells off the rails, so the grid is judged on the floorplan.
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
read_db $::env(CHECK_ODB)
set stage $::env(CHECK_STAGE)

set failures 0
proc miss {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

# ---------------------------------------------------------------- constraints
if {$stage eq "placed"} {
# Each SDC line must match objects: the warnings of an empty match are
# counted from the log of this session by the make rule, so the SDC is
# read here with nothing else in between.
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}

# check_setup lists ports without delays and endpoints with no clocked
# check. The reset pins and their synchronizers' first stages are bounded
# by set_max_delay alone, which it does not count, so a listed port or pin
# passes when a bounded path starts or ends at it.
set listing [file join $::env(CHECK_DIR) check_setup.txt]
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops > $listing
set unbounded {}
set reading 0
set channel [open $listing]
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb what]} {
        set reading 1
        continue
    }
    if {!$reading || ![regexp {^\s+(\S+)$} $line -> name]} {
        set reading 0
        continue
    }
    set ports [get_ports -quiet $name]
    if {[llength $ports] > 0} {
        set paths [concat [find_timing_paths -from $ports -path_delay max] [find_timing_paths -to $ports -path_delay max]]
    } else {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    }
    if {[llength $paths] == 0} {
        lappend unbounded $name
    }
}
close $channel
if {[llength $unbounded] > 0} {
    miss "[llength $unbounded] ports or endpoints without a delay or bound: [lrange $unbounded 0 9]"
} else {
    puts "pass  every port and endpoint is constrained or bounded"
}
}

# ---------------------------------------------------------------- macros
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        miss "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        miss "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        miss "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        miss "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] <= $name} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            miss "macros $name and [$other getName] overlap"
        }
    }
}
puts "pass  [llength $macros] macros checked"

# ---------------------------------------------------------------- supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "      [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$open_supplies > 0} {
    miss "$open_supplies supply pins are not connected"
} else {
    puts "pass  every supply pin is connected"
}
if {$stage eq "floorplan"} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            miss "power grid of $net: $message"
        } else {
            puts "pass  power grid of $net"
        }
    }
}

puts "$failures failures"
if {$failures > 0} {
    exit 1
}
