================================================================
Runs 51 to 63: register names, placement settings, release 1.1
================================================================

Release 1.0 left the reduction's registers listed under ``[[retimed]]``, because the rtl check could not pair them by name (run 41). Runs 51 to 63 fix the naming in the RTL, judge again two placement settings that came in before the east field's real cause was found, rebuild both databases and sign both off again. Every layout run used eight threads.

1 Register names in the reduction
=================================

The rtl check reads the RTL with its own elaboration and pairs each register of the final netlist with the RTL register of the same name. Two declarations in ``ncm_reduce`` came out under other names there than in the netlist.

==========================================  ==============================  ==============================
Declaration in release 1.0                  Check's name                    Netlist's name
==========================================  ==============================  ==============================
``logic signed [15:0] h [3][4]`` (and       ``u_reduce.h[2][62]``           ``u_reduce.h[2][3][14]``
``rounded``, ``bin_total``,
``estimate_square``)
``logic [31:12] read_sel [3]`` (and         ``u_reduce.read_sel[0][1]``     ``u_reduce.read_sel[0][13]``
``write_sel``)                              for bank 13
==========================================  ==============================  ==============================

The check flattens an inner unpacked dimension into the word and numbers a word's bits from 0, whatever its declared range. Commit 9904617 declared the four per-bin arrays as arrays over the bins of packed arrays of the four estimates (``sum_t [3:0] bin_total [3]``), which both readers name ``array[bin][bit]``. With that alone the check (run 55) paired every register of those arrays, but the selects, declared ``[31:12]``, were paired with the select of the bank twelve above, and 1,957 registers that they feed differed in its random runs:

::

    FAIL  rtl          5 of 6 items passed, 1019 s
            fail registers: 1957 of 18060 registers' next states differ from the RTL: u_reduce.bin_total[0][0], ...
            note: 6 registers of the final netlist have no partner: u_reduce.read_sel[0][28], u_reduce.read_sel[1][29], ...

Only select bits 12 to 19 differed, and only bits above 19 were without a partner, which is what an offset of 12 gives. Commit eb7e327 numbers the selects from 0 (index ``b - 12``). Neither commit changes a function: the equivalence checker proves each new netlist equal to its RTL (``make equiv``, runs 51 and 57), and the bench passes on both (runs 56 and 58). The equivalence checker could not compare the netlist of release 1.0 with the new RTL, since 925 of its registers have other names (exit 2, no relation found), so that comparison was not made by it. An attempt with the open tools' equivalence commands on the reduction alone, release 1.0's RTL against the new, did not complete, since their induction step has no model of the clock-gate cell; it proves nothing, and its script was not kept.

The whole sign-off of run 58 passed rtl with no ``[[retimed]]`` entry:

::

    PASS  rtl          7 of 7 items passed, 1518 s
            note: not a full proof: 3700 of 55544 compare points rest on 20000 random cycles (u_capture.cross_product[0][10], ...)

Its ``points.txt`` lists 3,700 registers whose next state the check left undecided. None differs, and none is without a partner. They fall into the groups below, each of which is arithmetic that synthesis built with other structure than the RTL's operators.

================================================  ========  ==========================================================
Registers                                         Count     Logic in front of them
================================================  ========  ==========================================================
``u_lane[*].component_square``,                   997       Squares and cross products of 16-bit samples (restructured
``u_capture.cross_product``, ``high_square``,               multipliers)
``low_square``, ``power_2``,
``u_reduce.estimate_square``
``u_reduce.rounded``                              252       Products with the reciprocals of the bin sizes, as sums of
                                                            shifted rows
``u_filter.product_high``, ``product_low``        70        The filter's multiplier
``u_lane[*].bank_wdata``                          487       Sums of the lanes' products written to the residual banks
``u_reduce.g_partial[*].value``, ``bin_total``,   1,877     Adder trees over the lane products and partial sums
``carry``, ``lanes_energy``, ``dmrs_sum``
``u_seqgen.n1``, ``n2``, ``c_init``,              16        XOR trees of the Gold sequences' jump-ahead
``x2_start``
``u_sched.detected``                              1         Comparison of an energy sum with the threshold
================================================  ========  ==========================================================

The equivalence checker proves all of them, as part of the whole synthesized netlist, and the check's equiv proves the final netlist equal to the synthesized one.

2 Density and spreading
=======================

Placement density 0.60 (run 30, from 0.65) and the spreading rounds around congested gcell edges (run 34) came in while the east field's overflow was still taken for crowding. Run 37 found the cause, the accumulator's partial blockage taken for a full one by the legalizer, and neither setting was judged again after that. Runs 51 and 52 judged both on the new netlist, with run 37's fix in place. Run 51 is the flow of commit 9904617 as committed (density 0.60, up to three spreading rounds), run 52 the same with density 0.65.

======================================  ==============  ==============
Figure                                  Run 51 (0.60)   Run 52 (0.65)
======================================  ==============  ==============
Overflow of the first global route      0               0
Spreading rounds run                    0               0
Setup WNS at SS after the tree          +24.2 ps        +27.2 ps
Setup WNS at SS, global route           +25.3 ps        +23.2 ps
Setup WNS at SS, routed                 +16.8 ps        +21.8 ps
Hold at FF, routed                      +9.9 ps         +8.1 ps
Router violations                       0               0
Standard-cell area routed               16,496.5 um2    16,408.0 um2
======================================  ==============  ==============

Neither setting is needed: at 0.65 the first global route has no overflow, and no spreading round ran in either run. Commit dd47cc9 sets the density back to 0.65 and removes the spreading rounds; the route stage now stops at any overflow of its first route. Run 53, the flow of commit b03c0b7, gave a final DEF byte for byte equal to run 52's (sha256 523c060ce338).

3 Congestion map
================

The route stage writes the tracks used and available in each direction of every gcell after the repair's incremental global route (``route_congestion_map.txt``), and ``flow/congestion_map.py`` draws the fuller direction of each gcell (``congestion.png``, in ``doc/images/``). Dark blue is empty, green about 70%, yellow 85% and red full. The SRAMs show high usage because only M5 to M7 cross them, and the grid of lighter lines follows the M5 and M6 supply straps. The summary of run 57's route is below.

::

    gcells                       480 x 240
    usage at or over  85 %       8936
    usage at or over  95 %       1300
    usage at or over 100 %       1110
    usage over 100 %             0
    horizontal usage             54.9 %
    vertical usage               43.7 %

4 The change's exceptions and bounds
====================================

The late change's ``[frozen]`` exceptions were 887 names copied from the stage report of run 38's database, and its bounds on cells added, cells removed and nets rerouted were figures of run 38's cones. The cone script now writes both into ``build/eco/layout/eco_signoff.toml``, which the change's configuration includes after the locked limits, with the rules of the change's run record. On run 57 the old cones hold 941 cells (903 on run 38), of which 933 are swept.

5 Databases and sign-off
========================

Run 57 built both databases from commit eb7e327 (``make layout eco-layout eco-equiv-layout``).

The table below gives the flow's figures of run 57 beside those of release 1.0's database (run 38).

==================================  ==============  ==============
Figure                              Run 38          Run 57
==================================  ==============  ==============
Synthesis netlist (sha256)          e63b099116b6    7719ab34ac25
Standard cells, synthesis           91,486          91,943
Setup WNS at SS, routed (flow)      +28.5 ps        +19.9 ps
Hold at FF, routed (flow)           +11.6 ps        +6.6 ps
Overflow, first global route        1 (k)           0
Router violations                   0               0
Standard cells, routed              113,018         114,433
Utilization, routed                 63.14%          63.48%
Final DEF (sha256)                  438e365076e5    78462b2c9e1d
==================================  ==============  ==============

(k) before one spreading round.

The change on run 57 found the same 259 registers, added 1,139 cone cells and 4 repair cells, swept 933 of the 941 old cone cells, moved no start cell, and routed with 0 overflow and 0 router violations. Its new logic has +40.9 ps of setup and +31.6 ps of hold by the flow, and the equivalence checker proves the changed routed netlist equal to the patched RTL (``make eco-equiv-layout``). The own checks pass on both databases: scan shift through all nine chains with 0 wrong bits, no handshake output unknown after reset, SLVT 1.7% of cells, port registers within 2.5 ps of the mean clock arrival at SS.

Run 58 ran the whole command on the frozen database with ``--record``, at six cores, in 51 minutes, while CI (run 60) ran beside it for 16 of them. It ended with SIGNOFF PASS for ``rochlitz_ncm``: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record (written, not compared) were not applicable. The table below gives its main figures beside those of run 43 on release 1.0.

============  =====================================================  =====================================================
Check         Run 43 on run 38                                       Run 58 on run 57
============  =====================================================  =====================================================
slack         setup +36.1 ps at SS, hold +11.2 ps at FF              setup +26.1 ps at SS (``u_lane[2]`` square), hold +6.8
                                                                     ps at FF
electrical    worst slew 262 ps at SS                                worst slew 247.9 ps at SS, load 12.2 fF (limit 23.0)
clocks        clock slew 35.8 ps at TT, port registers 17.6 ps       clock slew 35.0 ps at TT, port registers 17.9 ps at SS
ir            VDD 1.88%, VSS 1.87%                                   VDD 1.89% (13.2 mV at bank 3), VSS 1.87%
power         136.7 mW at TT                                         136.3 mW at TT, 105.2 mW of it the SRAM estimates
routing       0 of 122,457 nets open, 0 markers                      0 of 123,835 nets open, 0 markers, 0 shorts
drc, lvs      258 rules, no marker; 0 shorts, 0 opens                258 rules, no marker; 0 shorts, 0 opens
rtl           ``[[retimed]] u_reduce.*``, 14,169 of 17,972 proved    every register paired, 3,700 of 55,544 points on random
                                                                     runs, 0 differences
mutants       29 of 30, 18 of 20                                     29 of 30, 18 of 20
coverage      99.4%, 97.8%                                           99.4%, 97.8%
goals         capture 778, loop 46, RSSI 7                           capture 778, loop 46, RSSI 7
============  =====================================================  =====================================================

``make pad-currents`` on run 58's drop solution sums the current that leaves each pad, the ports of the supply pins in the final DEF, which are also the sign-off's feed points. It gives 14.0 mA a pad on average on VDD and 13.7 mA on VSS, at most 28.8 mA on VDD (pad at 57.5, 126.1 um) and 30.0 mA on VSS (60.8, 8.1 um), the pads beside the residual banks; the pads add up to the rails' 194.7 mA within 1.3%. With half the power as the net's current the script fails (``make pad-currents-bad``). A first version took the pads' places from the settings, repeating the power grid script's rule, and gave the same VDD currents and 13.9 mA on average on VSS, whose 12 um squares reach beyond the pin shapes.

Run 59 ran the whole command on the changed database with ``--record``, at six cores, in 51 minutes, and ended with SIGNOFF PASS for ``rochlitz_ncm_eco``: 29 checks passed, and antenna, rebuilt, levels, faults and record were not applicable. The ``[frozen]`` check passed with the generated include: outline, pins, pin order and placement 0 changes, the 933 exceptions each matching a removed cell. The table below gives the change's figures beside run 46's on release 1.0.

==========================  ===================  ===================
Figure                      Run 46 (bound)       Run 59 (bound)
==========================  ===================  ===================
cells_added                 1,156 (1,300)        1,143 (1,282)
cells_removed               887 (903)            933 (941)
cells_moved, cells_resized  0, 0                 0, 0
nets_rerouted               2,535 (3,000)        2,487 (3,018)
setup at SS, hold at FF     +36.1 ps, +10.5 ps   +26.1 ps, +6.6 ps
mutants                     30 of 30, 18 of 20   30 of 30, 18 of 20
coverage                    99.4%, 98.0%         99.4%, 98.0%
==========================  ===================  ===================

The bench check ran the saturation case with the period in which S saturates alone (``eco/VERIFICATION.rst``), 16 of 16 items passed.

Run 60, CI from a fresh clone of commit eb7e327 with an empty HOME, passed 9 of 9 steps in 16 minutes, beside run 58.

Run 61 was the release run of commit 09ab211, which adds the records of runs 58 and 59 to eb7e327: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone beside the locked limits, on an empty build folder, with an empty HOME. It rebuilt both databases (synthesis netlist 7719ab34ac25, frozen DEF 78462b2c9e1d as in run 57, change DEF 596656b6aaa3), ran the whole command with the release bars on each, and the own checks on each, in 112 minutes. Both ended with SIGNOFF PASS, the figures equal to runs 58 and 59, the record check comparing them with the rows those runs wrote:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rochlitz_ncm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 587 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rochlitz_ncm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 62 was ``make views eco-views`` on commit 09ab211 in the main build folder. The settings file's grid comment had changed since run 57, so every stage ran again: the frozen DEF came out equal to run 57's and the change's equal to run 61's (596656b6aaa3), and both view sets were written. The change DEF of run 57 itself was not noted before this rebuild replaced it.

6 Runs
======

=====  ===========================================================================================
Run    Content
=====  ===========================================================================================
51     Layout of commit 9904617 (packed per-bin arrays), density 0.60 and spreading allowed
52     As run 51 with density 0.65, in a work tree of its own
53     Layout and change of commit b03c0b7 (density 0.65, no spreading, congestion map)
54     Change again, from commit 0a62e33 (generated include, S-alone period of the bench)
55     ``signoff run --only rtl`` on run 53: rtl failed on the selects (section 1)
56     Whole sign-off on run 53 with ``--record``, stopped by hand after 11 checks had passed,
       since run 55 showed that the layout had to be rebuilt
57     Both databases from commit eb7e327
58     Whole sign-off of the frozen design on run 57 with ``--record``
59     Whole sign-off of the change on run 57 with ``--record``
60     CI from a fresh clone of commit eb7e327 with an empty HOME
61     Release run: ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit 09ab211
62     ``make views eco-views`` on commit 09ab211, both databases rebuilt
63     CI from a fresh clone of commit 2253d83 with an empty HOME: 9 of 9 steps in 15 minutes
=====  ===========================================================================================
