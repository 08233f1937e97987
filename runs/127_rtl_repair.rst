======================================================================
Runs 127 to 149: repair of six RTL faults, release 1.6
======================================================================

Six faults of the scheduler, the accumulator and the filter were found in the RTL that every level carries. Commit 13d900e mends them, and every level was laid out again from it with the released scripts: the frozen design by the whole flow, the late change and revision 2 by their scripted stages on the new frozen database, and the speed grade and the compact derivative by the whole flow with their own settings. No ECO or metal-only script was retired, so every script and patch of ``eco/`` is still part of the build. Every layout stage ran at eight threads, set in the settings.

1 Faults and repair
===================

The table lists each fault with its cause and the repair. The commit message of 13d900e gives the longer story.

====  ==============================================  ==============================================================  =================
No.   Fault                                           Cause and repair                                                Case
====  ==============================================  ==============================================================  =================
1     A framing error just after a capture's start    The idle sorter started the half aborted in the same cycle,     ``early_abort``
      corrupts the next capture's cell set            and a start did not stop a running sort of its half. Both now
                                                      end the old sort, and the new set is read once from entry 0.
2     An order read during a filter update pairs      The filter valid flag was set at intake, the state word at the  ``filter_race``
      the new valid flag with the old state           record write. The flag is now set with the state write.
3     A commit that meets a period end gives an       Only the push of a result checked the stale flags. The result   ``commit_race``
      unfiltered record and keeps the filter state    slots, the accumulator's intake, read-modify-write and period
                                                      end register, and the filter up to its state write now drop a
                                                      result of the committed entry.
4     A capture without cells keeps its half until    It waited for an idle engine. It is now released once it is     ``empty_capture``
      the engine is free                              next in line and its set is read, with a pulse that takes its
                                                      key's pending period end.
5     A CONTROL write during an update mixes two      FILTER_K was read in each update step. It is taken at intake.   ``filter_race``
      filter weights
6     LAST_CAPTURE_CYCLES reads 0 after a capture     The counter's last value plus one wrapped. It saturates.        ``long_capture``
      longer than 65,535 cycles
====  ==============================================  ==============================================================  =================

Each case is a segment of an existing run, after a core reset whose length puts it at the clock phase of its own first form: ``early_abort`` in ``test=framing``, ``empty_capture`` in ``test=full_list``, ``long_capture`` in ``test=registers``, ``commit_race`` in ``test=cell_list`` and ``filter_race`` in ``test=cancel``. They first stood as five runs of their own, which the sign-off's design check refused (run 138: 17 runs, at most twelve). Each host run fails on the RTL of 94f2b60 inside its fault segment and passes on 13d900e. The six cases take 13 captures, which fills the late change's case budget (320 of 320) and leaves one capture of the frozen design's (119 of 120). Two parts were cut to fit: the pending period end taken by a capture without cells has no case, and the rule for a commit against a capture without EOP has a part that did not fail on the old RTL and was dropped (``doc/verification.rst``). Revision 2's budget was raised from 320 to 340 captures in its own patch. The capture, loop and RSSI latency figures stay 778, 46 and 7 cycles.

2 Rebuild on a new machine (run 127)
====================================

A clone of 94f2b60 with an empty build folder rebuilt release 1.5's frozen layout in 4 minutes, with its DEF equal to run 81's (ac32d9330c5f), so the machine repeats the released flow.

3 Layouts of the repaired RTL (runs 128 to 133)
===============================================

The repair adds 13 registers. The table gives each level's stages by the flow's figures: setup at SS and hold at SS and FF in ps.

==================  =============  =============  =============  =============  ===========  ==============
Level               Clock tree     Global route   Routed         Cells          SLVT         DEF
==================  =============  =============  =============  =============  ===========  ==============
Frozen (128)        +27.5, +6.9    +24.5, +15.0   +31.0, +1.4    100,731        3.1%         464938f326d5
Late change (128)   --             +37.3 new      +62.8 new      1,166 added    3.1%         c01365f6bb38
Revision 2 (128)    --             +30.2 new      +64.2 new      0 added        3.1%         d0188fe9e098
Speed grade (129)   +24.3, +7.5    +21.6, +15.0   +21.5, -1.5    102,314        10.7%        7ad32fee2fbe
Compact (133)       +32.1, +6.1    +6.3, +14.2    +26.3, +13.7   102,247        7.9%         0d3385ef2627
Speed grade (142)   +24.3, +7.5    --             +18.8, -1.5    102,336        10.7%        3f21e9ec26da
Compact (144)       --             --             +25.7, +12.0   100,748        6.7%         6705c8418790
==================  =============  =============  =============  =============  ===========  ==============

The late change's cone script compared 1,416 register pins, found 259 registers changed, added 1,166 cells (bound 1,309) and removed 917 (bound 929), and moved no start cell. Revision 2's stage placed its 37 gates on ten clusters (42, 78, 41, 36, 79, 25, 45, 37, 17 and 24) and the flag on ``spare_42_flop0``, 2.3 to 42.4 um from the pins they meet, rerouted 75 nets, and changed no other net's wires. The equivalence checker proved each routed netlist equal to its RTL (frozen design at the clock tree stage, late change, revision 2, speed grade and derivative routed).

The speed grade's routed database reads -1.45 ps of hold at FF by the flow (an SI pin of ``u_lane[6].u_lane.residual[16]``), after +2.16 ps on the route stage's extraction. Run 131, sign-off's slack check alone on that database, gave +2.9 ps at FF and +25.6 ps of setup, so no change was made on the routed database.

Run 130, the first derivative, failed its floorplan check: ``u_regs.u_ack_sync.stage1`` stood 20.57 um from the nearer ``ctrl_clk`` spare flop (limit 20 um). Both clusters nearest the mean place of the ``ctrl_clk`` registers lay east of it, while the synchronizer sits at the west end of the register port. The spare stage now takes, of the eight clusters nearest that mean, the two that leave the farthest ``ctrl_clk`` register closest (a57a76e). The derivative takes clusters 66 and 64 (18.57 um at global placement, 18.31 um at the clock tree stage), and its floorplan check passes 143 of 143 rules. The speed grade keeps clusters 45 and 79, and its DEF is unchanged. Run 133 was built twice, once while a check target rebuilt the same folder and once from an empty folder, with the same DEF.

4 Sign-off records (runs 132 and 134 to 137)
============================================

Run 132 signed off the frozen design with ``--record``: SIGNOFF PASS, 28 checks, in about 35 minutes beside the layout runs. Runs 134 to 137 renewed the recorded figures of the other four levels with ``--only bench,size,placement,routing,power,slack,constrained,exceptions --record``, all passing, in 16 to 18 minutes each. The table sets the new figures beside release 1.5's rows.

=============  ================  ================  ==============  ===============  ==============
Level          Setup ps          Hold ps (FF)      Power mW        Wire um          Synthesized
=============  ================  ================  ==============  ===============  ==============
Frozen         +40.1 to +35.4    +1.0 to +4.4      136.37, 135.91  709,167 719,481  91,943 92,786
Late change    +40.1 to +35.4    +0.9 to +4.4      136.37, 135.92  715,925 728,304  92,714 94,345
Revision 2     +40.1 to +35.4    +1.1 to +4.3      136.38, 135.92  717,421 730,059  91,801 92,384
Speed grade    +25.7 to +25.6    +5.2 to +2.9      153.72, 155.11  716,940 734,510  94,055 93,487
Compact        +33.5 to +13.5    +11.0 to +12.5    135.52, 135.70  717,812 700,158  91,801 92,384
=============  ================  ================  ==============  ===============  ==============

5 Hold buffer census
====================

The census of each level (``runs/census/release_1_6_*``) reads the routed netlist and its record run's power table.

=============  ============  ===========  ==========  =============  ===========================
Level          Hold buffers  On SI pins   SRAM pins   Cell area um2  Bound
=============  ============  ===========  ==========  =============  ===========================
Frozen         2,050         1,271        100         15,414.3       2,465 / 1,424 / 15,468.8
Late change    2,050         1,271        100         15,437.8       as frozen
Speed grade    2,138         1,434        78          15,635.0       3,000 / -- / 16,870
Compact (133)  4,589         1,427        502         15,430.4       3,000 / -- / 16,870
Compact (144)  2,782         1,515        20          15,293.8       3,000 / -- / 16,870
=============  ============  ===========  ==========  =============  ===========================

The frozen design's hold buffers on scan SI pins, 6 over their bound since release 1.3, are now within it. The speed grade's figures are on run 142's database with run 146's power, and the derivative's on run 144's with run 145's. Run 133's derivative exceeded its bound by 1,589: Its clock tree is shallow, and the SRAM clock buffers of the first feed choice hang on the root net and on the clock port's net. Once they are in, every leaf arrives about 90 ps later at FF (from about 160 to about 255 ps), so the second choice after the gate moves puts the SRAM clock pins 50 to 140 ps ahead of their leaves, and the route stage inserted 2,006 hold buffers (202 directly on SRAM pins). Run 130, the same netlist with the ``ctrl_clk`` spare flops in other clusters, had about 2,450 RVT buffers in all. A trial in a scratch folder that kept the SRAM buffers off the clock port's net alone fed them all from the root instead, and the tree stage's hold TNS went from -9.5 to -37.7 ns. With the root's net barred too (section 6, run 144) the count fell to 2,782.

6 Release runs (runs 138 to 149)
================================

Run 138, CI from a fresh clone of 2e287a1, failed its first sign-off step: the design check allows twelve bench runs and found 17. The release run started beside it was stopped at its first layout. The fault cases then moved into existing runs (5f95685), and run 139, the lock, design, bench and coverage checks of the frozen design on that tree, passed.

Run 140 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` from a clean clone of 5f95685 with an empty HOME. It rebuilt the DEFs of run 128 byte for byte and gave SIGNOFF PASS with the release bars for ``rochlitz_ncm`` (29 checks), ``rochlitz_ncm_eco`` (30) and ``rochlitz_ncm_metal`` (30), each with the record 18 of 18, and the own checks and chain traces passed on the three. The speed grade failed two checks:

- bench (and with it coverage and mutants): at 833 ps a commit of the commit race landed after the filter's state write and took the other order that the rule allows, where the case states the first;
- electrical: 169 scan enable pins at 378.5 ps at SS against 320 ps, on a tree that the flow's timer cannot see under the case analysis of ``scan_en``.

The run was then stopped by hand during the speed grade's sign-off, before the derivative's. Run 141, CI from a fresh clone of 5f95685 with an empty HOME, passed 21 of 21 steps in 19 minutes.

The speed grade now repairs the scan enable tree's slew at the route stage as the derivative does (35ba026, run 142: 22 cells more, DEF 3f21e9ec26da, and sign-off's electrical and slack checks pass with setup +23.1 ps and hold +2.7 ps at FF). The commit race is now timed so that each commit lands inside its stated window at both clock periods: the first commit states commit first, landing 5 and 12 cycles after the result leaves the scheduler (the window ends at 17), and the other two state period end first (799cc25).

Run 143, the derivative's sign-off with the release bars on run 133's database, failed the electrical check: 9 SRAM clock buffer inputs at 539 ps at SS. They hung on the clock port's net and the root buffer's net, the same cause as the derivative's hold buffers (section 5). The run was stopped. The clock tree stage now takes an SRAM feed only from a net driven by a buffer below the root (d5fd7cb). Run 144 built the derivative again with it (DEF 6705c8418790): the SRAM leads after the gate moves are 47 to 76 ps, the tree stage's hold TNS -6.0 ns (was -9.5 ns), the route stage inserted 1,579 hold buffers (was 2,006), and sign-off's electrical and slack checks passed. The frozen design's clock tree stage DEF is unchanged by the rule (4b36d344cbce), and so is the speed grade's.

Run 142's speed grade passed its whole sign-off with the release bars on aaa23c1 (run 146, 30 checks, 30 minutes), and run 144's derivative, after run 145 had renewed its recorded figures, passed too (run 147, 29 checks, 24 minutes). Run 148 ran the lock, design, bench, coverage, mutant and gate-level checks of the frozen design, the late change and revision 2 on aaa23c1, whose databases equal run 140's (the late change's and revision 2's after their patched trees were written again from aaa23c1; a first try read the trees of an earlier commit and failed the design check on 17 runs). Run 149, CI from a fresh clone of aaa23c1 with an empty HOME, passed 21 of 21 steps in 18 minutes.

7 What was not run or not met
=============================

- The frozen design, the late change and revision 2 were signed off whole with the release bars on 5f95685 (run 140), not on aaa23c1. The later commits change the speed grade's settings, the clock tree rule (which leaves the frozen design's clock tree stage DEF unchanged) and the case files, so on aaa23c1 only their function checks were run again (run 148).
- The speed grade's row of ``runs/signoff.csv`` is from run 137, on its database before the scan enable slew repair; run 146's record check found every figure within 2% of it.
- The speed grade's flow figure for hold at FF is negative; sign-off's is positive (section 3).
- The case budgets leave no room: the pending period end of a capture without cells and a commit against a capture without EOP have no fault case.
