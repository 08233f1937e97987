# ======================================================================
# macro_common.tcl  Macro lookup, region widths and placement procedures
# ======================================================================

# ---------------------------------------------------------------- macro lookup
# Macros are found by master and by the unit named in their path, never
# by a full instance name.
proc find_macro {master keyword} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master
            && [string match *$keyword* [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master under '$keyword', found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# A second pass starts from unplaced macros.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"
        && [regexp {(?:lane|bank)[^0-9.]*([0-9]+)} $name -> index]} {
        lappend banks [list $index $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
if {[lmap bank $banks {lindex $bank 0}] ne {0 1 2 3 4 5 6 7}} {
    error "residual banks 0 to 7 not found: [lmap bank $banks {lindex $bank 0}]"
}
set sss_energy     [find_macro fakeram_256x64 sss]
set dmrs_energy    [find_macro fakeram_256x64 dmrs]
set inoise         [find_macro fakeram_256x64 inoise]
set filter_state   [find_macro fakeram_256x128 filter]
set report_queue   [find_macro fakeregfile_64x64 report]
set cell_list      [find_macro fakeram_32x46 sched]

lassign [macro_size fakeregfile_128x64] bank_width bank_height
lassign [macro_size fakeram_256x64]     energy_width energy_height
lassign [macro_size fakeram_256x128]    filter_width filter_height
lassign [macro_size fakeregfile_64x64]  queue_width queue_height
lassign [macro_size fakeram_32x46]      list_width list_height

# ---------------------------------------------------------------- core box
set core_box [[ord::get_db_block] getCoreArea]
set core_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0 [expr {[$core_box xMin] / double($core_dbu)}]
set core_y0 [expr {[$core_box yMin] / double($core_dbu)}]
set core_x1 [expr {[$core_box xMax] / double($core_dbu)}]
set core_y1 [expr {[$core_box yMax] / double($core_dbu)}]
set core_h  [expr {$core_y1 - $core_y0}]
set core_w  [expr {$core_x1 - $core_x0}]

# ---------------------------------------------------------------- region widths
# Each region gets the width that holds its cells at one common density
# beside its macros, but no less than its macros and channels need.  The
# common density is the lowest that fills the core, at most the limit.
# The accumulator column, where a level has one, keeps its own density.
proc region_width {region density} {
    global region_place_area region_macro_area region_min_width core_h
    set width [expr {([dict get $region_place_area $region] / $density
                      + [dict get $region_macro_area $region]) / $core_h}]
    return [expr {max($width, [dict get $region_min_width $region])}]
}

proc total_width {density} {
    global region_order accumulator_density
    set total 0.0
    foreach region $region_order {
        set total [expr {$total + [region_width $region \
            [expr {$region eq "accumulator" ? $accumulator_density : $density}]]}]
    }
    return $total
}

# Widths of the regions in region_order, from the settings or derived.
proc region_widths_derived {} {
    global region_widths region_density region_order region_min_width core_w site_width accumulator_density
    if {$region_widths eq {}} {
        if {[total_width $region_density] > $core_w} {
            error [format "regions need %.2f um of %.2f um core width at density %.2f" \
                       [total_width $region_density] $core_w $region_density]
        }
        set low 0.01
        set high $region_density
        for {set step 0} {$step < 60} {incr step} {
            set middle [expr {($low + $high) / 2.0}]
            if {[total_width $middle] > $core_w} {
                set low $middle
            } else {
                set high $middle
            }
        }
        set common_density $high
        set region_width_list {}
        foreach region $region_order {
            set density [expr {$region eq "accumulator" ? $accumulator_density : $common_density}]
            set width [expr {floor([region_width $region $density] / $site_width) * $site_width}]
            set least [expr {ceil([dict get $region_min_width $region] / $site_width - 1e-9) * $site_width}]
            lappend region_width_list [expr {max($width, $least)}]
        }
        # The east field takes what rounding leaves.
        lset region_width_list end [expr {$core_w - [tcl::mathop::+ {*}[lrange $region_width_list 0 end-1]]}]
    } else {
        set region_width_list $region_widths
    }
    return $region_width_list
}

# ---------------------------------------------------------------- placement
proc on_site {x} {
    global core_x0 site_width
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

# A macro on the north edge steps down onto the M4 track grid, which
# its pins need, so it may stand up to one track below the core edge.
proc north_y {height} {
    global core_y1
    set pitch 0.048
    return [expr {floor(($core_y1 - $height) / $pitch + 1e-9) * $pitch}]
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# A track of M3 or M5 just inside a bank's pin edge draws the router into
# a via whose M4 enclosure meets the bank's supply stripes, so a pair of
# columns moves east by whole sites until the nearest track of both layers
# inside each of its two pin edges lies at least pin_track_clearance in.
# The gaps are taken in database units: in microns, rounding hid a track
# on the pin edge of columns 2 and 3, whose pins took all 240 router
# violations of run 37.
proc clear_of_tracks {x width} {
    global site_width pin_track_clearance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clearance [expr {round($pin_track_clearance * $dbu)}]
    set grids {}
    foreach layer {M3 M5} {
        set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
        lappend grids [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    }
    for {set step 0} {$step < 12} {incr step} {
        set west [expr {round(($x + $step * $site_width) * $dbu)}]
        set east [expr {$west + round($width * $dbu)}]
        set clear 1
        foreach {origin pitch} $grids {
            if {($origin - $west) % $pitch < $clearance || ($east - $origin) % $pitch < $clearance} {
                set clear 0
            }
        }
        if {$clear} {
            return [expr {$x + $step * $site_width}]
        }
    }
    error "no place near $x keeps the M3 and M5 tracks off the bank pins"
}
