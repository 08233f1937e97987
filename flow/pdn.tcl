# ======================================================================
# pdn.tcl  Power grid from M1 rails to M9 supply pins
# ======================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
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
