======================================================================
Runs 102 to 122: the compact derivative, release 1.5
======================================================================

The compact derivative ``rochlitz_ncm_compact`` builds revision 2's netlist at 941 ps again on every layer in a 183.60 um square (specification, section 14). It uses the released stage scripts with its own settings file (``flow/settings_compact.tcl``) and macro arrangement (``flow/macros_stacked.tcl``), under ``build/compact``, from the same synthesized netlist as revision 2's equivalence check (``build/metal/synth``, 91,801 cells). Every layout stage ran at eight threads, set in the settings.

1 Revision 2's record (run 102)
===============================

Run 102 signed off revision 2's shipping database (run 96, DEF 04d2864fb599) with ``--record``: SIGNOFF PASS, 29 checks, in 27 minutes. Its row in ``runs/signoff.csv`` replaces release 1.3's (run 86): hold at FF +1.1 ps (was +0.9), power 136.378 mW (136.376), wire length 717,421 um (717,418), setup, cells and area unchanged.

2 Floorplan (runs 103 and 104)
==============================

The floorplan script derives the regions from the unit areas of the netlist with every flop counted as its scan flop, at one common density of at most 0.65, and places the macros in two-deep stacks with shared pin channels. Its record reads:

::

    core                179.280 x 179.280 um, 32141.32 um2
    die                 183.600 x 183.600 um, 33708.96 um2
    utilization         60.04 %

    region       width um  cells um2  at placement um2  macros um2  free um2  density
    west           13.338     1265.9            1462.9         0.0    2391.2    0.612
    residual       51.300     4014.2            4245.7      2247.2    6949.9    0.611
    center         63.882     6252.4            6954.8        68.1   11384.7    0.611
    east           50.760     1544.3            1717.9      3745.3    5355.0    0.321

    middle band         y 70.320 to 113.280 um, 42.960 um high
    band tracks         M2 1193, M4 895, M6 671, 2315 after reserve and straps
    nets across         3455 from west of the center to the center and east, 149 % of those tracks
    with M6 over macros 1903 tracks more, 82 %

The east field is at its least width (the energy column, its shared channel and the filter state), so the three western regions share 0.611. The same count on the frozen floorplan gives 3,440 nets on 3,519 band tracks (98%), and 77% with M6 over its macros, so the derivative's band relies more on M6 over the stacks. Global route was then judged with no gcell over capacity on every run below.

Run 103 abutted the stacked macros. It routed with no overflow and +21.6 ps, but left one router violation: the lowest read pin of ``u_sss_energy`` (``rd_out[0]``, y 139.50 um) lies 0.06 um above ``u_inoise``, and its M4 wire broke the spacing to that macro. The stacks now stand 0.96 um (20 M4 tracks) apart, and run 104 routed with no violation.

3 Closure
=========

Placed at SS with scan flops, clock gates, OCV and uncertainty, the layout reads -24.7 ps (TNS -49.0 ps over three endpoints), 2.6% of the period and within the 5% that placement must reach before the tree. The three endpoints are bits 65 to 67 of lane 3's product, the lane whose bank is the inner macro of the east column's north stack:

::

    u_lane[3].u_lane.lane_product[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.35  914.07  -24.73 (VIOLATED)
    u_lane[3].u_lane.lane_product[66]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.70  902.29  -13.60 (VIOLATED)

The clock tree stage's repair (sizing, buffering and SLVT by slack) closed them, so no setup repair at placement was needed. The table gives each stage of run 117. The database that ships, run 121, differs from it only in the 22 cells of the scan enable repair (section 6). Slack is at SS by the flow's estimate, hold buffers are the RVT buffers, and leakage is that of the standard cells at TT, read in one scratch session a database with an input activity of 0.1.

=============  ========  ==========  ==========  =======  ========  =========  ==========  =============
Stage          WNS ps    Hold SS ps  Hold FF ps  SLVT     Cells     Area um2   Hold bufs   Leakage uW
=============  ========  ==========  ==========  =======  ========  =========  ==========  =============
Placement      -24.7     --          --          7.2%     97,080    14,842.6   0           165.8
Clock tree     +31.2     +21.9       +6.8        10.2%    98,700    15,157.5   969         198.9
Global route   +20.4     +33.2       +15.0       6.8%     99,978    15,252.4   2,242       --
Routed         +26.6     +29.5       +10.5       6.8%     99,978    15,252.4   2,242       163.3
=============  ========  ==========  ==========  =======  ========  =========  ==========  =============

The worst routed path at SS runs from ``u_reduce.lane_estimate[370]`` into lane 5's bank write data. The route left no gcell over capacity (55.3% horizontal and 49.3% vertical usage, ``doc/images/compact_congestion.png``) and no router violation.

4 Clock tree (runs 104 to 117)
==============================

The derivative's level bounds a gate move on the early side at 8 ps and chooses the SRAM feeds again after the moves (design review, rows L2 and L4). Each run below started from the same placement as the one before it, except where the spare cells changed.

====  =====================================================  ===========  =========  ============  =========  ===========
Run   Change                                                 Clock bufs   Tree skew  Gate moves,   SRAM pin   Hold bufs
                                                                                     branches at   hold bufs  in all
                                                                                     FF ps
====  =====================================================  ===========  =========  ============  =========  ===========
106   Rules off (released tree), skew bound 20 ps            1,686        15.1 ps    0, -6.8/+8.0  142        2,187
104   Bound and second choice, buffer delay estimated        1,686        15.1 ps    0, -6.8/+8.0  287        2,234
108   Second choice with each buffer's measured delay        1,686        15.1 ps    0, -6.8/+8.0  14         1,969
112   Skew bound 30 ps                                       1,137        15.3 ps    0, -10.7/+17  74         1,908
114   Spare clusters placed 2 um short of reach (rejected)   1,224        27.6 ps    --            22         5,626
119   Rules off on run 117's placement                       1,091        24.9 ps    16, -15/+13    30         2,188
117   Spare flop in the middle of its cluster (ships)        1,091        24.9 ps    16, -15/+13    19         2,242
====  =====================================================  ===========  =========  ============  =========  ===========

With the 20 ps estimate of its buffer's delay, the second choice of the SRAM feeds left the leads at 31 to 54 ps and doubled the SRAM pins' hold buffers (run 104). With each buffer's delay as the tree then shows it, the leads are 34 to 64 ps and the SRAM pins take 14 (run 108), and 44 to 64 ps with 19 in run 117. No gate moved until run 117, whose 16 moves were each predicted between -6.5 and +4.1 ps of the free registers' mean, inside the 8 ps bound. Measured again after both rounds the branches lie between -14.8 and +12.9 ps, since each move loads the net above it. With both rules off on the same placement (run 119) the same 16 moves were made, so the bound rejected no move on either placement. The SRAM leads were then 30 to 52 ps, and the SRAM pins took 30 hold buffers against 19, while all hold buffers came to 2,188 against 2,242.

Run 110 signed off run 109 (the tree of run 108) and missed one target: 136.77 mW on the workload against revision 2's 136.38 mW. The power table put about 0.6 mW of the difference on the clock tree cells (7.37 against 6.76 mW, counted by instance name), whose 1,686 buffers stood three levels deeper than the frozen design's 1,483. The tree builder reported 45 ps kept back for routing against the skew bound of 20 ps. Bounds of 25 ps and a sink slew of 55 ps changed nothing (run 111), and 30 ps gave the same skew with 1,137 buffers and 1.3 mW less clock power by the flow's estimate at TT. The bound is the derivative's own setting.

5 Spare cells (runs 112 to 117)
===============================

The clusters stand on the released grid, and 27 more were added where a sampled point lay beyond reach, 67 in all with 93.5 um2 (0.63% of the standard-cell area). The floorplan check on run 112 read every cell within 20 um of a cluster's center (worst 18.36 um), but one scheduler register 20.25 um from the nearest ``clk`` spare flop, which stood first in its cluster's row, 1.8 um from the center. Two fixes were tried. Placing the clusters 2 um short of the reach (run 114) took 20 more clusters, left a ``ctrl_clk`` register 20.36 um from its spare flops and led the tree builder to a tree with 27.6 ps of skew and 5,626 hold buffers, so it was dropped. Run 117 puts the flop in the middle of the cluster's row, on the same cluster places. The floorplan check on its clock tree stage passes 143 of 143 rules:

::

    pass  spare-reach    0 of 84262 cells beyond 20.0 um, worst u_sched.g_list[1].cell_list[20][7]$_DFFE_PP_ at (128.82, 2.29) in sched_fence, 18.36 um from spare_2 (cts.def)
    pass  spare-reach    0 of 13632 cells in narrow pin channels beyond 45.0 um, worst rebuffer818 at (162.57, 127.57) in the pin channel east of u_energy.u_inoise.u_macro, east, 42.39 um from spare_26
    pass  spare-clock    clk registers within 19.01 um of a spare flop on clk, worst u_sched.g_list[1].cell_list[20][7]$_DFFE_PP_ (17810 registers, 67 spare flops, limit 20.0 um)
    pass  spare-clock    ctrl_clk registers within 14.63 um of a spare flop on ctrl_clk, worst u_ctrl_reset.u_sync.stage1$_DFF_P_ (85 registers, 2 spare flops, limit 20.0 um)

The check's pin channels now reach a halo past their SRAM's ends, as the spare cell stage's strips do. Before that, the 0.96 um gap of each stack opened a sliver of the shared channel onto the far core edge, and 167 cells there were judged by the 20 um reach in place of the 45 um channel reach. The west pins' band is now bounded by the macros of the die's west half. The released levels' floorplan checks give the same verdicts as before.

6 Scan enable slew (runs 118 to 121)
====================================

Run 118, the whole sign-off of run 117 with ``--record``, passed every check but electrical, which found 7 pins over the slew limit at SS in both modes:

::

    FAIL  electrical   11 of 13 items passed, 512 s
            fail slew/func/SS: 7 pins over; worst u_lane[4].u_lane.lane_energy[30]$_DFF_P_/SE 0.3211 ns (at most 0.32)

The pins are SE pins on ``net276``, which an SLVT ``INVx1`` left by setup repair on global routes drives over 88 um to 13 loads. The flow's timer gave them about 50 ps, because both modes hold ``scan_en`` constant by case analysis, and sign-off judges the slew as if the net switched. With the case taken off, the flow's own extraction shows 14 SE pins between 320.1 and 321.2 ps. A second repair of slew and load after the setup and hold repair, with the case in place (run 120), found nothing to mend and left the DEF as it was. Run 121 takes the case off for that second repair alone (``scan_enable_slew_repair``) and reads the constraints again after it. It added 22 cells, brought the worst SE pin to 180 ps by the flow's extraction, and routed with +26.7 ps setup and +12.3 ps hold at FF.

7 Sign-off (run 122)
====================

Run 122 was the whole sign-off of run 121 with ``--record`` at twelve cores, in 16 minutes:

::

    PASS  electrical   13 of 13 items passed, 402 s
            pass slew/func/SS: 0 pins over; worst rebuffer2458/A 0.243 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rochlitz_ncm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from lane 6's bank write data into its component square at +33.5 ps. The worst hold path at FF runs from ``u_energy.capture_rssi[0]`` into ``u_energy.result_rssi[0]`` at +11.0 ps. The derivative's figures beside revision 2's (run 102) are given below.

=============================  ======================  ======================
Figure                         Revision 2              Compact derivative
=============================  ======================  ======================
Die area                       37,478 um2              33,709 um2
Setup at SS                    +40.1 ps                +33.5 ps
Hold at SS, TT, FF             +14.6, +6.7, +1.1 ps    +28.3, +17.9, +11.0 ps
Port skew (sign-off)           25.7 ps                 18.8 ps
Clock slew at TT (sign-off)    36.8 ps                 39.7 ps
Placed cells                   100,847                 100,000
Cell area (sign-off)           15,370.8 um2            15,253.5 um2
Wire length                    717,421 um              717,812 um
Hold buffers (census)          2,400                   2,242
SLVT share                     7.8%                    6.8%
Power on the workload at TT    136.38 mW               135.51 mW
of it clock tree               6.85 mW                 6.12 mW
Leakage at TT                  2.00 mW                 1.99 mW
Static IR drop                 1.89%                   2.26%
=============================  ======================  ======================

The census of run 121 with run 122's power is in ``runs/census/release_1_5_compact.txt``: 2,242 hold buffers, 1,330 of them on scan SI pins and 19 on SRAM pins, and 15,220.1 um2 of standard cells. The own checks of run 121 passed (``make compact-own-checks``, 8 of 8 targets), and so did the equivalence checker on its routed netlist against revision 2's RTL, the floorplan check (143 of 143 rules), its two bad inputs and the chain trace of the routed DEF (128 rules).

8 Not run or open
=================

The bound on gate moves rejected no move on the derivative's placements, so its effect is not shown here. The second choice of the SRAM feeds and the scan enable slew repair are the derivative's settings alone, and the released levels keep their trees and repairs. The leakage of section 3 and the clock power estimates of section 4 rest on scratch sessions and are not part of the flow. The derivative's CI steps stop at its clock tree stage, so its route and sign-off are not in CI.

9 Release (runs 123 to 125)
===========================

Run 123 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` from a clean clone of commit 0249814 beside the locked files, with an empty HOME, in 136 minutes. It rebuilt every database, each DEF equal to the one judged before (frozen design ac32d9330c5f, late change 62740a47e1ef, revision 2 04d2864fb599, speed grade dd29afaed0c4, compact derivative c198c096e9e7), and ended:

::

    SIGNOFF PASS rochlitz_ncm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record passed 18 of 18 items on each level. The own checks passed on every level (8 of 8 targets each), the chain trace of the routed DEF passed on the three released levels (104 rules each), the speed grade (111) and the derivative (128), and the floorplan checks of the speed grade (124 rules) and the derivative (143) passed.

Run 124, CI from a fresh clone of the same commit with an empty HOME, passed 21 of 21 steps in 16 minutes 42 seconds beside run 123. Run 125 repeated it on commit 9ec2e10, which adds the clock tree script's clean-up and section 14.8 of the specification, and passed 21 of 21 steps. Two later clean-ups of the clock tree script (one procedure for a leaf's mean arrival, one for an SRAM buffer's feed net) left the clock tree stage's DEF byte-identical on the frozen design's and the derivative's placements (636366c25545 and f6592a4d0fbf); the whole flow was not rebuilt on them. Run 126, CI on commit e83105f from a fresh clone with an empty HOME, passed 21 of 21 steps in 17 minutes.
