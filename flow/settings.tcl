# ======================================================================
# settings.tcl  Layout settings of Rochlitz-NCM by flow stage
# ======================================================================

# ---------------------------------------------------------------- libraries
set design_name          rochlitz_ncm
set vt_flavors           {L SL R}
set macro_masters        {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128 fakeram_32x46}
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* *_R}
set signal_layers        M2-M7
set clock_layers         M4-M7

# ---------------------------------------------------------------- floorplan
# Frozen at RTL freeze, from the derivation on the trial netlist before
# scan: 91,500 cells with 13,057 um2 of cells, 6,061 um2 of macros and
# 156 um2 of taps, over 0.54. Empty values derive them again.
set utilization_pct      54.0
set aspect_ratio         2.0
set core_margin          2.16
set core_width           269.460
set core_height          132.570
set site_width           0.054
set row_height           0.27

# ---------------------------------------------------------------- regions
# Widths in microns, west to east: west band, residual field, center,
# accumulator column and the rest of the east field.  Empty widths are
# derived from the unit areas at the densities below.
set region_density       0.65
set accumulator_density  0.45
set region_widths        {16.740 73.548 94.392 34.776 50.004}
set region_units {
    west        {capture}
    residual    {lane res_bank}
    center      {reduce sched regs seqgen}
    accumulator {energy}
    east        {filter report}
}

# Units held in a fence of their own: the register port under the north
# pins, the scheduler around the cell list at the east end of the center.
#  unit   place  density
set fences {
    regs   north  0.55
    sched  south  0.55
}

# ---------------------------------------------------------------- macros
# The arrangement's script places the macros and derives the regions,
# here in columns flush with the north and south edges.
set macro_script         macros.tcl
set macro_stack_depth    1

# A channel between macros keeps a row piece of 14 um beside the halos,
# so that it is tapped and can take hold buffers.
set macro_channel        17.28
set macro_halo           1.08
set macro_grid_halo_y    0.54
set output_strip         17.28
set pin_track_clearance  0.015

# ---------------------------------------------------------------- taps
set tap_master           TAPCELL_ASAP7_75t_L
set tap_distance         25
set row_min_width        14.0

# ---------------------------------------------------------------- pins
set pin_pitch            0.24
set pin_layer_h          M4
set pin_layer_v          M5

# ---------------------------------------------------------------- power grid
# M8 and M9 carry no signals, so they are dense and wide at no routing
# cost.  The M7 offset puts a strap pair over each register-file bank.
#  layer  width  spacing  pitch  offset
set grid_straps {
    M5     0.12   0.072    5.4    0.300
    M6     0.288  0.096    5.4    0.513
    M7     0.416  0.128   10.8    9.600
    M8     1.6    1.0      5.4    0.500
    M9     4.0    1.0     10.0    0.340
}
set macro_strap_pitch    2.16
set cut_pitch_m6_m7      0.078
set cut_pitch_m8_m9      0.114
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# Supply pads for the top level's bumps, in a checkerboard that starts
# with VDD at the origin.  Each pad is centred on an M9 strap pair.  Fed
# only there, the grid drops 1.89% on VDD and 1.87% on VSS (run 58).
set supply_pad_pitch     40.0
set supply_pad_size      12.0
set supply_pad_origin    {15.0 8.0}
set supply_pad_counts    {7 4}

# ---------------------------------------------------------------- scan
set scan_chains          9
set scan_clock_chains    {clk 8 ctrl_clk 1}
set scan_swap            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage     {*stage1*}

# ---------------------------------------------------------------- spare cells
# Clusters on a staggered grid over the standard-cell area, set so that
# every cell lies within spare_reach (x plus y) of a cluster's center, or
# within spare_channel_reach in an SRAM pin channel too narrow for one.  No
# cluster stands in a macro halo or within spare_strip of an SRAM's pin
# edge, where the hold buffers of its inputs go.
set spare_pitch          18.0
set spare_reach          20.0
set spare_channel_reach  45.0
set spare_strip          8.0
#  kind  master               count
set spare_cells {
    flop  SDFHx1_ASAP7_75t_L   1
    inv   INVx1_ASAP7_75t_L    2
    buf   BUFx2_ASAP7_75t_L    1
    nand  NAND2x1_ASAP7_75t_L  2
    nor   NOR2x1_ASAP7_75t_L   2
    aoi   AOI22x1_ASAP7_75t_L  1
    oai   OAI22x1_ASAP7_75t_L  1
    xor   XOR2x1_ASAP7_75t_L   1
    tie   TIELOx1_ASAP7_75t_L  1
}
# Clock of every cluster's flop, empty for the clock of the register
# nearest to the cluster, and the number of clusters nearest the ctrl_clk
# registers that take one more flop on ctrl_clk.
set spare_flop_clock     {}
set spare_ctrl_flops     0

# ---------------------------------------------------------------- placement
# The thread count is pinned, since placement repeats exactly only at the
# same count.
set thread_count         8
set place_density        0.65
set place_seed           1
set tie_separation       0.5
set port_buffer          BUFx4_ASAP7_75t_L
set worst_paths          5
# setup repair in LVT before the clock tree
set place_setup_repair   0

# ---------------------------------------------------------------- corners
# Setup is repaired at SS, hold at SS and FF.
#  corner  Liberty
set timing_corners {
    ss     SS
    ff     FF
}

# ---------------------------------------------------------------- clock tree
# Skew and slew are bounded below the sign-off limits of 30 ps at the port
# registers and 60 ps at TT, since the slow corner is the one estimated.
# A sink slew of 60 ps at SS by the tree's estimate still read 64 ps at TT
# after routing in run 24, on leaves that detoured round congestion, so
# the target keeps a quarter in hand.
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_wire_layer     M5
set clock_max_skew       20
set clock_max_sink_slew  45
set macro_clock_buffer   BUFx16f_ASAP7_75t_L
set macro_clock_offset   2.0
# An SRAM's clock pin is to arrive this many ps before the registers of
# the leaf nearest to it, at FF; its own buffer is estimated at
# macro_clock_delay ps, and a lead short by more than the tolerance
# moves its feed one net up the tree.
set macro_clock_lead     40
set macro_clock_delay    20
set macro_clock_tolerance 10
# A clock gate's registers may take the clock this many ps after the
# free registers' mean at FF before the gate is fed from higher up.
set gate_branch_tolerance 8
# Bound on how early a moved gate's branch may then arrive, in ps, empty
# for none, and whether the SRAM feeds are chosen again after the moves.
set gate_branch_early    {}
set macro_clock_reselect 0
set scan_enable_buffer   BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------- timing repair
set setup_margin         10
set hold_margin          5
# Detailed routing took up to 13 ps of hold at FF from the global-route
# estimate in run 37, so hold is repaired there with that in hand.
set route_hold_margin    15
set setup_hold_margin    -10
# On global routes slew limits keep a fifth in hand for the wires that
# detailed routing adds: run 18 broke the limit of 320 ps at SS on 77 pins.
set slew_margin          20
# Repair of the scan enable tree's slew on global routes, without the case
# analysis that holds scan_en constant.
set scan_enable_slew_repair 0
set hold_buffers         {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set slvt_share_limit     28.0

# ---------------------------------------------------------------- routing
# The cut falls with the layers' share of pin access, and M6 keeps all
# its tracks, since over the SRAMs it is the only horizontal layer.
#  layer  capacity cut
set route_adjustment {
    M2     0.20
    M3     0.20
    M4     0.15
    M5     0.15
    M6     0.00
    M7     0.10
}
set congestion_rounds    100
set route_end_iteration  64

# ---------------------------------------------------------------- finish
set filler_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------- late change
# sites of padding on each side of a new cell while it is legalized
set eco_padding          1

# ---------------------------------------------------------------- level
# Another level of the design, such as the speed grade, overrides some of
# the values above from its own file, named by LAYOUT_LEVEL.
if {[info exists ::env(LAYOUT_LEVEL)] && $::env(LAYOUT_LEVEL) ne ""} {
    source [file join [file dirname [info script]] settings_$::env(LAYOUT_LEVEL).tcl]
}
