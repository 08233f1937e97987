======================================================================
Runs 94 to 99: the 1.2 GHz speed grade, release 1.4
======================================================================

The speed grade ``rochlitz_ncm_fast`` builds revision 2's patched RTL again on every layer with ``clk`` at 833 ps, in the frozen design's outline, pins, macro places and power grid (specification, section 13). It uses the released stage scripts with its own settings file (``flow/settings_fast.tcl``) and constraints (``rochlitz_ncm_fast_func.sdc``, ``rochlitz_ncm_fast_shift.sdc``), under ``build/fast``. Every layout stage ran at eight threads, set in the settings.

1 Start
=======

Run 94 rebuilt release 1.3's three databases on this machine from commit b687539 with an empty build folder. The synthesized netlist and the three DEFs equalled run 81's byte for byte (7719ab34ac25, ac32d9330c5f, 62740a47e1ef and 4a9331c2b6ed), and the equivalence checker proved the two changed routed netlists again.

2 Synthesis and placement (run 95)
==================================

The grade's first synthesis, at the default effort, missed 833 ps by 26 ps by its own estimate, with the report outputs and the filter's product as the latest paths. Placed with the released placement stage (timing-driven global placement and repair of slew and load, no setup repair), it read -82.6 ps at SS with 1,395.6 ps of TNS. The worst path ran from ``u_reduce.h[0][49]`` through 20 cells, seven of them full adders, into ``u_reduce.estimate_square[0][110]``:

::

    u_reduce.estimate_square[0][110]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  776.02  858.57  -82.55 (VIOLATED)
    u_reduce.estimate_square[0][59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   768.14  849.97  -81.82 (VIOLATED)

That is 9.9% of the period, beyond the 5% that placement must reach before the tree is built. The frozen design had placed at -83.8 ps against 941 ps, so the reduction's adder trees were the grade's paths to watch. Two steps followed, each judged at placement.

The placement stage now repairs setup after its slew repair where the level asks for it (``place_setup_repair``), sizing and buffering with SLVT barred, so that SLVT stays for the paths that sizing cannot close. Synthesis was tried at the default effort and at high effort (``tools/tools.mk``), both placed with that repair:

==============================  ==========  ==========  ==========  ========  =========  =====
Netlist                         Synthesis   Cells       Cell area   Placed    Placed     SLVT
                                estimate    placed      um2 (a)     WNS ps    TNS ps
==============================  ==========  ==========  ==========  ========  =========  =====
Default effort, no repair       -26 ps      --          --          -82.6     -1,395.6   --
Default effort, LVT repair      -26 ps      103,737     15,641.1    +40.7     0          4.1%
High effort, LVT repair         -31 ps      99,657      15,278.6    +44.8     0          6.4%
==============================  ==========  ==========  ==========  ========  =========  =====

(a) Standard cells of the placed DEF, spares and ties included, taps left out.

The high-effort netlist is 3,910 cells (4%) and 363 um2 smaller and places with 4 ps more slack, so the grade is synthesized at high effort. Its synthesis estimate is worse only on the report outputs, whose estimate leaves out the mean clock arrival that the port budgets count from: those outputs have over 150 ps of slack at sign-off. The LVT repair resized 10,404 cells and added 1,047 buffers for 0.8% of area. The SLVT cells at placement come from the slew repair, which is not barred from them.

3 Clock tree and route (run 97)
===============================

Run 97 took the high-effort netlist through every stage of the released flow with the grade's settings (``make fast-layout``), in about nine minutes. The table gives each stage's report. Slack is at SS by the flow's estimate, hold buffers are the RVT buffers, and leakage is that of the standard cells at TT from one session per database (below).

=============  ========  ==========  ==========  =======  ========  =========  ==========  =============
Stage          WNS ps    Hold SS ps  Hold FF ps  SLVT     Cells     Area um2   Hold bufs   Leakage uW
=============  ========  ==========  ==========  =======  ========  =========  ==========  =============
Placement      +44.8     --          --          6.4%     99,657    15,278.6   0           168.1
Clock tree     +23.4     +17.0       +6.9        14.0%    101,545   15,552.5   1,117       248.5
Global route   +20.6     +29.9       +15.0       8.2%     102,428   15,624.5   2,199       --
Routed         +22.6     +23.2       +3.9        8.2%     102,428   15,624.5   2,199       183.0
=============  ========  ==========  ==========  =======  ========  =========  ==========  =============

The clock tree stage's repair closed the tree's cost with SLVT (14.0% of cells). The repair on global routes sizes every cell for slack and area together, and took the SLVT share back to 8.2% at the same slack, which also brought the leakage down again. No clock skew step was used: the grade closed on synthesis, sizing and SLVT alone, so the port registers stay where the tree puts them (section 4). The worst routed path is a lane's product, ``u_lane[4].u_lane.bank_wdata[16]`` into ``u_lane[4].u_lane.lane_product[16]``, at +22.6 ps. The route left no gcell over capacity and no router violation. The gcell usage (``doc/images/fast_congestion.png``) is that of the frozen design within a few tenths of a percent (52.9% horizontal and 45.8% vertical, against 53.5% and 45.1%).

The leakage column was read in scratch sessions that load each stage's database with the TT libraries and report power with an input activity of 0.1. Its totals rest on that activity and are not given. Leakage does not depend on it.

The equivalence checker proved the routed netlist equal to revision 2's RTL (``make fast-equiv-layout``). The own checks of the grade passed (``make fast-own-checks``): scan shift through the nine chains with 0 wrong bits (chain 8 holds 87 flops with the two ``ctrl_clk`` spare flops), no control output X after reset, and the targets table below.

::

    SLVT share of cells (final)        <= 28.0 %           8.2 % (8431 of 102428)
    utilization at the floorplan       in the frozen outline   54.74 %
    core and die of the frozen design  269.460 x 132.570 um, 35722.31 um2 / 273.780 x 136.890 um, 37477.74 um2   PASS
    clk port registers at ss           <= 30 ps from mean  8.6 ps (228 registers)
    clk port registers at tt           <= 30 ps from mean  6.9 ps (228 registers)
    clk port registers at ff           <= 30 ps from mean  5.8 ps (228 registers)
    ctrl_clk port registers at ss      <= 30 ps from mean  1.4 ps (44 registers)
    clk slew at tt                     60 ps, judged by sign-off   49.9 ps
    bench_capture_cycles               <= 799              778

The 49.9 ps is the flow's own figure, and sign-off's clocks check reads 34.6 ps on the same database (run 99). Both use the TT libraries. The own figure takes RC estimated from placement and the rising-edge clock pins of each clock, which include the 14 SRAM clock pins (17,904 on ``clk``) because the script's macro test is false for the SRAM instances. Sign-off takes the parasitics that it extracts from the routed layout and the flop clock pins of both clocks (17,977 of its 17,991 clock pins, the SRAMs left out). Neither counts the clock gates or the inputs of the clock buffers. The gap comes from the parasitics, not the pins: the own figure's worst pin, ``u_sched.sort_key[28][12]``, reads 33.8 ps in sign-off, and the worst SRAM pin 30.6 ps. The frozen design shows the same gap, 53.0 ps by the own figure on run 81's DEF against 36.8 ps by sign-off. The targets table now labels the row as the flow's figure on estimated RC.

4 Spare cells
=============

The grade's 80 clusters come from the released grid, every cluster's flop on ``clk``. The clusters nearest the mean place of the 85 ``ctrl_clk`` registers (133.6, 132.4 um) are 45 and 79, and each took a second ``SDFHx1`` on ``ctrl_clk`` in the free slot beside it, 0.27 um away. The clock tree stage hung both on ``ctrl_clk`` leaves and stitched them into chain 8. The floorplan check on the clock tree stage's DEF, held to the frozen floorplan, reads:

::

    pass  macro-reference 14 of 14 macros placed as in floorplan.def
    pass  spare-mix      2 clusters with a second flop, 2 in the settings
          spare-area     80 clusters of 5.13 um width, 111.5 um2 of spare cells, 0.74 % of the 15167.1 um2 of standard cells without spares and taps
    pass  spare-reach    0 of 94620 cells beyond 20.0 um, worst hold12168 at (253.56, 121.09) in east, 19.28 um from spare_75 (cts.def)
    pass  spare-clock    2 spare flops on ctrl_clk (spare_45_flop1 spare_79_flop1), at least 2 wanted as second flops of their clusters
    pass  spare-clock    0 of 2 ctrl_clk spare flops off the ctrl_clk chain
    pass  spare-clock    clk registers within 18.25 um of a spare flop on clk, worst u_lane[4].u_lane.residual[0]$_DFF_P_ (17810 registers, 80 spare flops, limit 20.0 um)
    pass  spare-clock    ctrl_clk registers within 17.55 um of a spare flop on ctrl_clk, worst u_regs.u_ack_sync.stage1$_DFF_P_ (85 registers, 2 spare flops, limit 20.0 um)
    120 passed, 0 failed

``make fast-check-floorplan-bad`` moves ``spare_79_flop1``'s clock pin onto the ``clk`` leaf of its cluster's first flop, and mirrors one macro in the reference floorplan. The first fails spare-clock (1 spare flop on ``ctrl_clk``), the second macro-reference (``u_filter.u_filter_state.u_macro``), and nothing else fails.

5 Sign-off (runs 98 and 99)
===========================

Run 98 ran the sign-off's slack, electrical and clocks checks on run 97's database (``--only``, 19 minutes), and all passed. Run 99 was the whole sign-off with ``--record`` at four cores, in 44 minutes:

::

    PASS  slack        36 of 36 items passed, 860 s
    PASS  clocks       16 of 16 items passed, 1578 s
    PASS  frozen       3 of 3 items passed, 422 s
    PASS  power        4 of 4 items passed, 1951 s
    PASS  mutants      2 of 2 items passed, 2624 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rochlitz_ncm_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is the ``rpt_ready`` input into ``u_report.held[0]`` at +25.7 ps, which had +66 ps at 941 ps in release 1.3 and was the path expected to need an RTL patch. Placed at the east edge and sized in SLVT, it met without one. The worst hold path at FF runs from ``scan_in[2]`` into ``u_lane[6].u_lane.residual[5]``'s SI at +5.2 ps.

The grade's figures beside revision 2's of release 1.3 (run 91) are given below.

=============================  ======================  ======================
Figure                         Revision 2, 941 ps      Speed grade, 833 ps
=============================  ======================  ======================
Setup at SS                    +40.1 ps                +25.7 ps
Hold at SS, TT, FF             +14.9, +6.6, +0.9 ps    +23.9, +11.0, +5.2 ps
Port skew (sign-off)           25.7 ps                 18.4 ps
Synthesized cells              91,801                  94,055
Placed cells                   100,847                 102,428
Cell area (sign-off)           15,370.8 um2            15,624.5 um2
Wire length                    717,418 um              716,940 um
Hold buffers (census)          2,400                   2,199
SLVT share                     7.8%                    8.2%
Power on the workload at TT    136.38 mW               153.72 mW
of it SRAM estimates           105.16 mW               118.59 mW
of it clock tree               6.85 mW                 7.69 mW
Leakage at TT                  2.00 mW                 2.01 mW
Static IR drop                 1.89%                   2.13%
=============================  ======================  ======================

The SRAM estimates grow by 1.2 / 1.0625, as the grade's limits set them, and the rest follows the clock. The leakage is the sign-off power table's, SRAM estimates included.

6 Not run or open
=================

No clock skew step and no RTL patch were needed, so neither was tried. The leakage of section 3 rests on scratch sessions and is not part of the flow. The grade's CI steps are its synthesis and the early sign-off of its netlist; its layout is not built in CI.

7 Release (runs 100 and 101)
============================

Run 100 ran ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit 9512656 beside the locked files, with an empty HOME, in 124 minutes. It rebuilt every database, each DEF equal to the one judged before (frozen design ac32d9330c5f, late change 62740a47e1ef, revision 2 04d2864fb599, speed grade dd29afaed0c4), and ended:

::

    SIGNOFF PASS rochlitz_ncm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record passed 18 of 18 items on each level. Revision 2's row is still release 1.3's, and the database of run 96 meets it within 2% (75 nets rerouted, setup +40.1 ps, hold +1.1 ps at FF, 136.38 mW). The own checks passed on every level (8 of 8 targets each), the chain trace of the routed DEF read 100 of 100 rules on the three released levels and 107 on the grade, and the grade's floorplan check passed 120 rules against the frozen floorplan. The grade's figures equal run 99's.

Run 101, CI from a fresh clone of the same commit with an empty HOME, passed 17 of 17 steps in 16 minutes 44 seconds beside run 100. The grade's synthesis and the early sign-off of its netlist are among them.
