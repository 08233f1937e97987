=============================================
Run 44: the late change on run 38's database
=============================================

The late change makes the energy sums S, D, N and R saturate at 2^32 - 1 and sets the sticky bits of the SSS and DMRS energy words (specification, section 11). ``make eco-layout`` carries it into the frozen routed database as an engineering change, with no new floorplan, no placement of unchanged cells and no new clock tree, and ``make eco-equiv-layout`` proves the result equal to the patched RTL. Run 44 ran it on the database of run 38 (commit bc92d33), from commit acdb2c1, at eight threads. The table below gives its figures.

==================================  ==========================================
Figure                              Run 44
==================================  ==========================================
Changed registers                   259, exactly those of the RTL patch
New cone cells, repair cells        1,151 and 5
Old cone cells, swept               902 and 887
Start cells moved                   0
Nets rerouted (wires destroyed)     1,511
Global route overflow               0
Router violations                   0
New logic setup at SS               -195.8 ps placed, +6.5 ps global route,
                                    +48.3 ps routed
New logic hold                      +41.9 ps routed
Equivalence checker, final netlist  equivalent to the patched RTL
==================================  ==========================================

Sign-off of the change
======================

Run 45, the whole sign-off command on the changed database, was stopped after its bench and coverage checks failed on ``test=period,saturation``: the bench opened ``tests/cases/saturation.txt`` relative to the project root, where only the patched tree under ``build/eco/tree`` holds it. The description that the change's make targets write for sign-off now gives every run ``+cases=build/eco/tree/tests/cases``, and the bench alone then passed 16 of 16. Run 46 ran the whole command with ``--record`` from commit 42f632b, in 45 minutes at seven cores, and ended with SIGNOFF PASS for ``rochlitz_ncm_eco``: 29 checks passed, and antenna, rebuilt, levels, faults and record (written, not compared) were not applicable. Run 48 ran it again with the release bars, in 39 minutes, and ended with SIGNOFF PASS: 30 checks passed, the record check among them, which compared the run's figures with run 46's row. The table below gives the change's figures from run 46, which run 48 repeated.

==========================  =========  ==================================================
Figure                      Bound      Run 46
==========================  =========  ==================================================
frozen                      unchanged  outline, pins, pin order: 0 changes; placement: 0
                                       changes beyond the 887 listed cells
cells_added                 1,300      1,156
cells_removed               903        887
cells_moved, cells_resized  0          0 and 0
nets_rerouted               3,000      2,535
setup at SS, hold at FF     0          +36.1 ps, +10.5 ps
equiv, rtl                  proved     equal to the patched synthesized netlist; rtl 0
                                       differences in 64 random runs
mutants                     85%, 70%   30 of 30, 18 of 20
coverage                    90%        lines 99.4%, branches 98.0%
IR drop, power              3%         VDD 1.88%, VSS 1.87%; 136.7 mW at TT
routing, DRC, LVS           clean      0 opens, markers and shorts; no DRC marker
==========================  =========  ==================================================

The accumulator column (its channel, x 203.56 to 221.62 um over the whole height, and the band between the two energy SRAMs) held standard cells on 27.4% of its area in run 38's final database, fillers and taps aside, and 30.3% after the change, so the room kept for the change was used for about a tenth. The new cells are placed there with every start cell locked.

The stage was written and first run on a copy of run 37's database, whose bank columns 2 and 3 still carried the router's markers. The sections below describe the stage with the figures of that trial, where they differ from run 44's.

1 Changed registers
===================

The cone script simulates the data input of every register, clock gate and SRAM of ``u_energy`` in both netlists, from equal random values at the cone boundary (4,096 patterns, a quarter of them with ones at 7/8 and a quarter at 1/8, so that the wide sums reach their carry out). The registers whose next state differs are compared with the registers that the RTL patch touches, and the script stops on any difference. The table below lists the 259 registers it found, which are exactly those of the patch.

==========================  ====  =============================================
Registers                   Bits  Next state after the change
==========================  ====  =============================================
``sss_word[31:0]``          32    clamped S
``sss_word[63]``            1     SSS sticky bit (S, N or R saturates)
``dmrs_word[31:0]``         32    clamped D
``dmrs_word[63]``           1     DMRS sticky bit (D saturates)
``inoise_word[63:0]``       64    clamped R and N
``fin_s``, ``fin_d``,       128   clamped sums at a period end
``fin_n``, ``fin_r``
``fin_sat``                 1     OR of the two new sticky bits
==========================  ====  =============================================

The other 1,156 compared pins of the unit are equal in both netlists, the count ``fin_count`` and the words' unused bits among them.

2 Edit
======

The new cones are the fan-in of the changed registers' data inputs in the patched netlist, up to register outputs, SRAM outputs and ports. Each boundary point is mapped by instance and pin name into the frozen database. The edit script creates the cone's cells and nets, moves each changed register's D pin onto its new net (the scan mux of the SDFH flop stays) and removes the cells of the old cones that are left without a load, in the order in which they fall free. Before the script is written, the frozen netlist with the edit applied is simulated again against the patched one, and no pin differs. The table below gives the sizes.

==================================  =========
Item                                Count
==================================  =========
New cone cells                      1,151
New cone nets (FAx1 has two)        1,242
Boundary nets that gain loads       250
Old cone cells                      903
Old cells removed by the sweep      890
==================================  =========

The 13 cells of the old cones that are kept still feed registers whose next state did not change.

3 Placement and routing
=======================

Fillers are removed and the new cells are seeded at the mean of the pins they meet, relaxed over 30 rounds, and then spread evenly over the width of the accumulator region box nearest their seed. Seeds clamped to the region's east edge instead crowded one band of gcells at x = 218 to 222 um, and global routing ended with 30 edges over capacity. Every start cell is locked during detailed placement, so that only new cells move. Repair on the new logic runs with every start cell and net held by dont_touch, and the stage stops if a start cell was resized. Each net whose pins changed has its wires destroyed, and the incremental global route and detailed route follow.

The table below gives the figures of the stage and of sign-off's frozen check.

==============================  ==========================  ==========================
Figure                          Stage                       Sign-off (frozen)
==============================  ==========================  ==========================
Cells added                     1,159 (8 by repair)         1,159
Cells removed                   890                         890
Start cells moved or resized    0                           0 moved, 0 resized
Nets rerouted                   1,510 with wires destroyed  2,676
Global route overflow           0 edges                     --
Router markers                  174, all outside the        --
                                accumulator column
Run time                        120 s, 2.5 GB               359 s
==============================  ==========================  ==========================

Sign-off counts 2,676 rerouted nets, more than the 1,510 whose wires the stage destroyed, since it also counts the nets removed with the old cones and the neighbours that the router moved.

The 174 router markers at the end lie at x = 82.4 um, at the M4 pins of a bank column in the residual field, far from any edited net. The router's first pass over the edited nets found 351 and its fourth 58, so the edit itself routed clean.

The table below compares the whole block before and after the change, both extracted, at the corners of the stage report.

==========================  ==============  ==============
Figure                      Start           After change
==========================  ==============  ==============
Setup WNS at SS             +27.11 ps       +27.16 ps
Setup TNS                   0               0
Worst hold at SS            +9.95 ps        +10.04 ps
Worst hold at FF            -2.07 ps        -2.02 ps
Hold TNS                    -3.56 ps        -3.85 ps
Standard cells              109,546         109,815
Standard cell area          16,038.0 um2    16,060.9 um2
SLVT share                  6.1 %           6.1 %
Utilization                 62.28 %         62.34 %
==========================  ==============  ==============

The hold miss at FF was there before the change and lies outside the new logic. The table below gives the slack of the new logic's endpoints (the 259 changed registers).

================  ===========  ==================  =========
Corner, check     Placed       Global route        Routed
================  ===========  ==================  =========
SS setup          -178.1 ps    +3.9 ps             +28.3 ps
SS and FF hold    +43.4 ps     +44.1 ps            +42.9 ps
================  ===========  ==================  =========

At placement the setup figure uses wires estimated by the placement model, and the repair of the new logic (8 buffers, 229 cells resized, most to SLVT) took it to +3.9 ps on global routes.

4 Bounds on the change
======================

The goals of the change's sign-off configuration bound its size from the cones, so that a later run that touches more of the layout fails. They are listed below.

================  ======  ===========================================================
Figure            Bound   Reason
================  ======  ===========================================================
cells_added       1,300   1,151 cone cells and an eighth more for repair of the new
                          logic
cells_removed     903     no more than the old cones' cells
nets_rerouted     3,000   1,242 new nets, 250 boundary nets, 903 old cone nets and
                          259 old D nets (2,654), and an eighth more for neighbours
                          that the router moves
cells_moved       0       start cells are locked
cells_resized     0       repair may size new cells only
================  ======  ===========================================================

5 Checks
========

The table below lists the checks run on the result.

==================================  ======  ======================================================
Check                               Result  Figure
==================================  ======  ======================================================
Equivalence checker, final netlist  pass    ``equiv: final.v: equivalent`` against the patched
against the patched RTL                     RTL, scan_en held at 0, in about 2 minutes
Sign-off frozen                     pass    5 of 5, outline, pins, pin order and placement, with
                                            the 890 removed cells as exceptions, in 359 s
Sign-off equiv                      pass    6 of 6, final netlist against the patched synthesized
                                            netlist with scan_en = 0, in 246 s
Sign-off routing                    FAIL    no open of 119,242 signal nets, no short, and 173
                                            markers on 8 rules (80 metal spacing on M4), all at
                                            x = 82.4 to 82.5 um, none on an edited net, in 1,849 s
==================================  ======  ======================================================

The routing check's markers are the router's own 174 at the M4 pins of a bank column in the residual field, at the same places. The same check on the start database, listed below, shows that they were there before the change. After the change's detailed route 76 fewer were left, and none at x = 65 um.

==========================  ==================  ==================
Routing check               Start               After change
==========================  ==================  ==================
Signal nets, open           118,991, 0          119,242, 0
Shorts                      0                   0
Markers                     249 on 15 rules     173 on 8 rules
Markers at x = 65 to 86 um  249                 173
Markers on edited nets      --                  0
Wire length                 718,369 um          731,128 um
==========================  ==================  ==================

The wire grew by 12,759 um (1.8%), because the new cells stand in the accumulator column while the registers they join stand in the east field (x = 224 to 249 um). Sign-off's frozen check, run once without exceptions, failed with ``890 changes: _103922_ (removed), _103923_ (removed)`` and so on, one for each swept cell, and moved or resized none.

The cone script was seen to fail once on a bad input. With the sticky bits left out of the expected registers, it stopped with ``changed registers differ from the RTL change: 2 not expected (u_energy.dmrs_word[63]$_DFF_P_ u_energy.sss_word[63]$_DFF_P_)``.

6 Open items
============

The exceptions of the frozen check name the cells removed from a given frozen database, so a new frozen layout needs the list written again from the cone report of its run; for run 38 it holds 887 cells. The 173 routing markers of the trial came with run 37's database and are gone in run 38's.
