# ======================================================================
# pdn.tcl  Power grid from M1 rails to M9 supply pads
# ======================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the via spacing rules, so their
# cut pitch is set by hand.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---------------------------------------------------------------- macro grid
# M5 straps cross the macros' M4 supply pins and meet the core's M6.  The
# grid's halo above and below a macro is narrower than the rows' halo, so
# that the core straps reach the last rail beside it.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [join $macro_masters |] \
    -halo [list $macro_halo $macro_grid_halo_y $macro_halo $macro_grid_halo_y]
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- supply pads
# The top level lands one bump on each pad, so a pad's pin is only the part
# of its net's M9 straps under the pad.  Pins along whole straps would let
# sign-off feed the grid where no bump is.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m9    [[ord::get_db_tech] findLayer M9]
set half  [expr {round($supply_pad_size * $dbu / 2)}]
lassign $supply_pad_origin pad_x0 pad_y0
lassign $supply_pad_counts pad_columns pad_rows

foreach name {VDD VSS} {
    set net  [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "" || $term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
}

# VDD where column plus row is even, VSS where it is odd
for {set row 0} {$row < $pad_rows} {incr row} {
    for {set column 0} {$column < $pad_columns} {incr column} {
        set name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {round(($pad_x0 + $column * $supply_pad_pitch) * $dbu)}]
        set y [expr {round(($pad_y0 + $row * $supply_pad_pitch) * $dbu)}]
        set pin [odb::dbBPin_create [$block findBTerm $name]]
        set boxes 0
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m9} {
                    continue
                }
                set x0 [expr {max([$box xMin], $x - $half)}]
                set y0 [expr {max([$box yMin], $y - $half)}]
                set x1 [expr {min([$box xMax], $x + $half)}]
                set y1 [expr {min([$box yMax], $y + $half)}]
                if {$x0 < $x1 && $y0 < $y1} {
                    odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
                    incr boxes
                }
            }
        }
        if {$boxes == 0} {
            error [format "supply pad %s at (%.3f, %.3f) lies on no %s strap" $name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $name]
        }
        $pin setPlacementStatus FIRM
    }
}
