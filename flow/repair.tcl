# ======================================================================
# repair.tcl  Setup and hold repair at both corners
# ======================================================================

# Setup is repaired in LVT and SLVT, with RVT barred.  Hold buffers are
# RVT alone, so for hold the LVT and SLVT buffers are barred instead and
# the RVT ones freed.
proc repair_hold {margin} {
    global dont_use_cells hold_buffers setup_margin
    set_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
    unset_dont_use $hold_buffers
    repair_timing -hold -setup_margin $setup_margin -hold_margin $margin
    unset_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
    set_dont_use $dont_use_cells
}

# Setup repair takes back a step that costs hold slack beyond the hold
# margin it is given.  On global routes it gets setup_hold_margin, below
# 0, and hold repair mends what is left, because there run 18's repair
# from -159 to +19 ps was taken back.
proc repair_setup {options} {
    global dont_use_cells setup_margin
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $setup_margin {*}$options
}

# Legalizing the hold buffers beside the SRAM pins moves logic by up to
# 70 um, so behind the tree setup and hold are repaired a second time
# after it.  On global routes one round is enough, and in run 18 a second
# one padded 1,574 ends that met hold and lost 130 ps of setup.
proc repair_setup_and_hold {estimate rounds setup_options hold_margin} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$round > 1} {
            estimate_parasitics $estimate
        }
        repair_setup $setup_options
        repair_hold $hold_margin
        detailed_placement
    }
}

# Share of SLVT among the standard cells, in percent.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}
