# ======================================================================
# metal.tcl  Revision 2 on spare cells, metal layers only
# ======================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
source $flow_dir/repair.tcl
source $flow_dir/db_queries.tcl
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/report.tcl
source [file join $flow_dir .. tools route_notes.tcl]
source $flow_dir/reroute.tcl
source $::env(PATCH_PORTS)
# The change routes at four threads whatever the other stages use, so
# that its detailed route repeats.
set_thread_count 4

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------- patch netlist
# One gate a statement: MASTER NAME ( .PIN(NET), ... );
set text [read [set file [open $::env(PATCH_NETLIST)]]]
close $file
regsub -all {//[^\n]*} $text {} text
set gates {}
foreach {match master name pins} [regexp -all -inline {\m(\w+_ASAP7_75t_L)\s+(\w+)\s*\(([^;]*)\)\s*;} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} $pins] {
        lappend connections $pin $net
    }
    lappend gates [list $name $master $connections]
}
if {$gates eq {}} {
    error "metal: no gates in $::env(PATCH_NETLIST)"
}

# ---------------------------------------------------------------- registers
# Registers by their RTL name, the part of the instance name before '$'.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst findITerm CLK] ne "NULL" && [regexp {^([^$]+)\$} $name -> base]} {
        dict lappend registers $base $inst
    }
}

proc register {base} {
    global registers
    if {![dict exists $registers $base] || [llength [dict get $registers $base]] != 1} {
        error "metal: no single register $base"
    }
    return [lindex [dict get $registers $base] 0]
}

proc point_of {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# ---------------------------------------------------------------- spare flop
# The flag takes the spare flop on a leaf of its clock nearest to the
# registers that the patch reads and feeds.
set anchor_x 0.0
set anchor_y 0.0
set anchor_count 0
foreach {port base pin use} $revision2_ports {
    if {$base ne "spare"} {
        lassign [point_of [[register $base] findITerm $pin]] x y
        set anchor_x [expr {$anchor_x + $x}]
        set anchor_y [expr {$anchor_y + $y}]
        incr anchor_count
    }
}
set anchor_x [expr {$anchor_x / $anchor_count}]
set anchor_y [expr {$anchor_y / $anchor_count}]
# nearest_of INSTS X Y: the instance nearest to the point and its distance
proc nearest_of {insts x y} {
    set best {}
    set chosen {}
    foreach inst $insts {
        lassign [center_of $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
            set chosen $inst
        }
    }
    return [list $chosen $best]
}

set flag_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]
        && [clock_port [[$inst findITerm CLK] getNet]] eq $revision2_flag_clock} {
        lappend flag_flops $inst
    }
}
set flag_flop [lindex [nearest_of $flag_flops $anchor_x $anchor_y] 0]
if {$flag_flop eq {}} {
    error "metal: no spare flop on $revision2_flag_clock"
}

# ---------------------------------------------------------------- port nets and pins
# port_net holds the net each input port reads; port_pin the register
# pin that each output port drives.
set port_net [dict create]
set port_pin [dict create]
foreach {port base pin use} $revision2_ports {
    set inst [expr {$base eq "spare" ? $flag_flop : [register $base]}]
    set iterm [$inst findITerm $pin]
    if {$use eq "new"} {
        dict set port_pin $port $iterm
    } else {
        if {[$iterm getNet] eq "NULL"} {
            error "metal: [$inst getName]/$pin has no net"
        }
        dict set port_net $port [$iterm getNet]
    }
}

# ---------------------------------------------------------------- gate places
# Each gate is anchored at the mean of the pins it meets: register pins
# of the ports, and the other gates' places, relaxed a few rounds.
set fixed_points [dict create]
foreach {port iterm} $port_pin {
    dict set fixed_points $port [list [point_of $iterm]]
}
dict for {port net} $port_net {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend points [point_of $iterm]
        }
    }
    dict set fixed_points $port $points
}
set net_gates [dict create]
foreach gate $gates {
    lassign $gate name master connections
    foreach {pin net} $connections {
        dict lappend net_gates $net $name
    }
}
set place [dict create]
foreach gate $gates {
    dict set place [lindex $gate 0] [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach gate $gates {
        lassign $gate name master connections
        set points {}
        foreach {pin net} $connections {
            if {[dict exists $fixed_points $net]} {
                lappend points {*}[dict get $fixed_points $net]
            }
            foreach other [dict get $net_gates $net] {
                if {$other ne $name} {
                    lappend points [dict get $place $other]
                }
            }
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set place $next
}

# ---------------------------------------------------------------- spare of each gate
# The nearest free spare of the gate's master; a spare is free while
# none of its pins but the tie-held inputs is connected.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

set spares_by_master [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind] && ![string match flop* $kind]
        && ![string match tie* $kind]} {
        dict lappend spares_by_master [[$inst getMaster] getName] $inst
    }
}
set assignment [dict create]
set taken [dict create]
foreach gate $gates {
    lassign $gate name master connections
    set free {}
    foreach inst [dict get $spares_by_master $master] {
        if {![dict exists $taken [$inst getName]] && [spare_is_free $inst]} {
            lappend free $inst
        }
    }
    lassign [nearest_of $free {*}[dict get $place $name]] chosen best
    if {$chosen eq {}} {
        error "metal: no free spare $master for $name"
    }
    dict set taken [$chosen getName] 1
    dict set assignment $name [list $chosen $best]
}

# ---------------------------------------------------------------- reconnection
# The spares and their tie nets are held against changes, and the
# database refuses to connect a held cell or net: the hold is lifted
# for the edit and set again after it.
global_route -start_incremental
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc patch_net {net_name} {
    global block port_net
    if {[dict exists $port_net $net_name]} {
        return [dict get $port_net $net_name]
    }
    set name revision2_$net_name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set held {}
foreach inst [concat [lmap entry [dict values $assignment] {lindex $entry 0}] [list $flag_flop]] {
    foreach object [concat [list $inst] [lmap iterm [$inst getITerms] {$iterm getNet}]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
}

foreach gate $gates {
    lassign $gate name master connections
    set inst [lindex [dict get $assignment $name] 0]
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal: [$inst getName] has no pin $pin"
        }
        touch [$iterm getNet]
        $iterm disconnect
        set net [patch_net $net_name]
        $iterm connect $net
        touch $net
    }
}
dict for {port iterm} $port_pin {
    touch [$iterm getNet]
    $iterm disconnect
    set net [patch_net $port]
    $iterm connect $net
    touch $net
}
foreach object $held {
    $object setDoNotTouch 1
}
global_connect

# ---------------------------------------------------------------- checks of the edit
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "added $name"
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                             [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend changed "changed $name"
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal: cells were added, removed, moved or resized: [lrange $changed 0 4]"
}

# ---------------------------------------------------------------- route of the touched nets
reroute_nets [dict keys $touched] metal $layout_dir/metal_congestion.rpt
set overflow 0

# The timer's names carry no escapes, and its patterns take brackets
# escaped.
proc timing_pin {iterm} {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    return [get_pins [string map [list {[} {\[} {]} {\]}] $name]]
}
set endpoints [lmap iterm [dict values $port_pin] {timing_pin $iterm}]
proc endpoint_slack {pins delay scene} {
    set ends [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {$ends eq {}} {
        error "metal: no timing path ends at the changed registers"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set setup_global [endpoint_slack $endpoints max ss]
set hold_global [expr {min([endpoint_slack $endpoints min ss], [endpoint_slack $endpoints min ff])}]
puts [format "metal: new logic on global routes: setup %.1f ps, hold %.1f ps" $setup_global $hold_global]

set record [open $layout_dir/metal_nets.txt w]
puts $record [join [lsort [dict keys $touched]] "\n"]
close $record

# ---------------------------------------------------------------- held wires
# The detailed router moves pieces of wire of nets it was not given, and
# neither FIXED wires nor dont_touch stop it. Every untouched signal net
# is made special for the route, with its shapes copied into special
# boxes, which the router only avoids. Its own wire is detached meanwhile
# and attached again unchanged.
estimate_parasitics -global_routing -spef_file $layout_dir/metal_global.spef
set shape_walk [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
set held_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shape_walk begin $wire
        while {[$shape_walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        lappend held_wires $net $wire
    }
    $net setSpecial
    lappend held_nets $net
}
puts "metal: [llength $held_nets] nets held, [expr {[llength $held_wires] / 2}] of them with wires"

# Special nets lose their parasitics, and the router then took the new
# logic for far from critical (123 ps of setup in place of 45), so the
# global-route estimate is read back.
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $layout_dir/metal_global_$corner.spef
    file delete $layout_dir/metal_global_$corner.spef
}
puts [format "metal: new logic with the wires held: setup %.1f ps" [endpoint_slack $endpoints max ss]]

detailed_route -output_drc $layout_dir/metal_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations 0
if {[file exists $layout_dir/metal_drc.rpt]} {
    set violations [regexp -all -line {^violation type} [exec cat $layout_dir/metal_drc.rpt]]
}

foreach net $held_nets {
    $net destroySWires
    $net clearSpecial
}
foreach {net wire} $held_wires {
    $wire attach $net
}

# ---------------------------------------------------------------- checks of the wires
# The router saw the held wires only as boxes, so the rules are checked
# again on the real wires.
file delete -force $layout_dir/metal_drc_held.rpt
detailed_route -check_only -output_drc $layout_dir/metal_drc_held.rpt
set held_violations [regexp -all -line {^violation type} [exec cat $layout_dir/metal_drc_held.rpt]]
if {$held_violations > $violations} {
    error "metal: $held_violations DRC violations with the held wires back, $violations after the route,\
           see $layout_dir/metal_drc_held.rpt"
}

# Every net but the touched ones keeps the start's wires, and the change
# keeps to its layers.
write_def $layout_dir/final.def
if {[catch {exec {*}$::env(LAYOUT_PYTHON) $flow_dir/wire_changes.py --start $::env(START_DEF) \
                 --final $layout_dir/final.def --lef {*}$::env(LEF_FILES) --out $layout_dir/metal_wires.txt \
                 --touched $layout_dir/metal_nets.txt --layers {*}$::env(METAL_LAYERS) 2>@1} result]} {
    file delete $layout_dir/final.def
    error "metal: wires beyond the change\n$result"
}
puts $result

write_db $layout_dir/final.odb
write_verilog -remove_cells $filler_cells $layout_dir/final.v
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
set setup_final [endpoint_slack $endpoints max ss]
set hold_final [expr {min([endpoint_slack $endpoints min ss], [endpoint_slack $endpoints min ff])}]

# The equivalence job compares the spare flop as the RTL register it holds.
set record [open $layout_dir/register_names.txt w]
puts $record "[$flag_flop getName] $revision2_flag_register"
close $record

set record [open $layout_dir/metal_spares.txt w]
puts $record [format "flag register  %s" [$flag_flop getName]]
puts $record ""
puts $record "gate               master                 spare              distance um"
foreach gate $gates {
    lassign $gate name master
    lassign [dict get $assignment $name] inst distance
    puts $record [format "%-18s %-22s %-18s %8.1f" $name $master [$inst getName] [expr {$distance / double($dbu)}]]
}
close $record

stage_report metal [list \
    "patch gates" [llength $gates] \
    "flag register" [$flag_flop getName] \
    "nets rerouted" [dict size $touched] \
    "overflow edges" $overflow \
    "DRC violations" $violations \
    "new logic setup" [format "%.1f ps global route, %.1f ps routed" $setup_global $setup_final] \
    "new logic hold" [format "%.1f ps global route, %.1f ps routed" $hold_global $hold_final] \
    "SLVT share" [format "%.1f %%" [slvt_share]]]
