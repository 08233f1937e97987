# ======================================================================
# settings_compact.tcl  Settings of the compact derivative
# ======================================================================

# ---------------------------------------------------------------- floorplan
# The derivative's square slot: 664 rows and 3,320 sites, with the
# released margin.  Revision 2's netlist with taps and macros fills about
# 60% of it.
set utilization_pct      60.0
set aspect_ratio         1.0
set core_width           179.280
set core_height          179.280

# ---------------------------------------------------------------- regions
# Four regions, widths derived at one common density of at most 0.65
# with every flop counted as a scan flop.  The late change is in the RTL
# already, so the accumulator keeps no lower-density reserve.
set region_widths        {}
set region_units {
    west        {capture}
    residual    {lane res_bank}
    center      {reduce sched regs seqgen}
    east        {energy filter report}
}

# ---------------------------------------------------------------- macros
# Macros stack two deep against the north and south edges, and macros
# that face each other share one pin channel.
set macro_script         macros_stacked.tcl
set macro_stack_depth    2

# Stacked macros stand 20 M4 tracks apart.  Abutted, the SSS SRAM's lowest
# read pin lay 0.06 um above the I+N SRAM, and its wire broke the M4
# spacing to that macro in run 103.
set macro_stack_gap      0.96

# ---------------------------------------------------------------- power grid
# The released straps, with the M7 offset moved so that a strap pair
# stands over each bank column (x 24.14 and 49.95 um) and the energy
# column.  Supply pads on the released 40 um pitch, five by five.
#  layer  width  spacing  pitch  offset
set grid_straps {
    M5     0.12   0.072    5.4    0.300
    M6     0.288  0.096    5.4    0.513
    M7     0.416  0.128   10.8    5.240
    M8     1.6    1.0      5.4    0.500
    M9     4.0    1.0     10.0    0.340
}
set supply_pad_counts    {5 5}

# ---------------------------------------------------------------- spare cells
# The flop stands in the middle of its cluster, whose reach is measured
# from its center: first in the row, it lay 1.8 um off, and a scheduler
# register was 20.25 um from the nearest clk spare flop (run 112).
set spare_cells {
    inv   INVx1_ASAP7_75t_L    2
    buf   BUFx2_ASAP7_75t_L    1
    nand  NAND2x1_ASAP7_75t_L  2
    flop  SDFHx1_ASAP7_75t_L   1
    nor   NOR2x1_ASAP7_75t_L   2
    aoi   AOI22x1_ASAP7_75t_L  1
    oai   OAI22x1_ASAP7_75t_L  1
    xor   XOR2x1_ASAP7_75t_L   1
    tie   TIELOx1_ASAP7_75t_L  1
}
set spare_flop_clock     clk
set spare_ctrl_flops     2

# ---------------------------------------------------------------- clock tree
# At a skew bound of 20 or 25 ps the tree builder kept 45 ps back for
# routing and built this tree three levels deeper, with 1,686 buffers for
# 15.1 ps of skew and 0.6 mW more clock power than the frozen design's
# (run 110).  At 30 ps it gives 15.3 ps with 1,137 buffers (run 111).
set clock_max_skew       30

# A gate is fed from higher up only where its branch then arrives at most
# gate_branch_early ps before the free registers' mean at FF, and the SRAM
# feeds are chosen again after the gate moves.
set gate_branch_early    8
set macro_clock_reselect 1

# ---------------------------------------------------------------- timing repair
# Setup repair left scan enable nets that sign-off read at 321 ps at SS
# (run 118), which the timer had not seen under case analysis.
set scan_enable_slew_repair 1
