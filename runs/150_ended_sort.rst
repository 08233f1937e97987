======================================================================
Runs 150 to 163: ended sort and port reference, release 1.7
======================================================================

One more fault of the scheduler's cell-set read was found in the RTL that every level carries. Commit 6dd7d1d mends it, and every level was laid out again with the released scripts: the frozen design, the speed grade and the compact derivative by the whole flow, the late change and revision 2 by their scripted change and metal-only stages on the new frozen database. No ECO or metal-only script was retired, so every script and patch of ``eco/`` is still part of the build. Two flow faults showed on the new layouts and were mended on the way (sections 3 and 4).

1 Fault and repair
==================

A framing error right after a capture's start ends its sort, and a start on the half of a running sort ends it too. An ended sort that was waiting for an order read stays in SORT_ORDER or SORT_ANSWER until the read is answered, which takes longer while the filter holds its state SRAM. The stale rule of the scheduler marked an entry stale when a commit landed while a sort of its half was not idle and the entry lay below the sort's scan position. It took the ended sort for the read of the half, so a commit that landed after the next capture's ``cap_start`` (which clears that capture's stale flags) and before its own read began left the entry stale although the new capture read the committed value. The cell was processed and gave no record, an outcome that fits neither order of interface 6.1.

The stale rule now acts only for a live sort, one that is not idle and not ended (``sort_live`` in ``rtl/ncm_sched.sv``). The other users of an ended sort's state were read in the RTL:

- every step of an ended sort goes to SORT_IDLE without an insert, so its half, scan position and count never reach a list;
- the bubble that its order answer loads is loaded again by the next sort's answer before any insert;
- a set read granted in the cycle of an abort is answered before a new sort can wait for one, because ``cap_start`` follows ``cap_abort`` by two cycles at least and no other half waits behind the fill half.

No other change was needed. The repair adds no register, and the capture, loop and RSSI latency figures stay 778, 46 and 7 cycles.

2 Bench case
============

The sign-off allows twelve bench runs, and the case budgets leave no capture (119 of 120 in the frozen design, 320 of 320 in the late change's tree, set by a locked patch). The case therefore adds no capture. It is a commit placed in the ``full_list`` run's scenario of headers in mid-capture during the set read: the one-cell capture's header now follows the 31-cell capture after 127 RE beats instead of 130, when that capture's sort waits for the order read of entry 10, and a CELL_HI write of entry 0 in the background lands 3 cycles after ``cap_abort``, one cycle after the one-cell capture's ``cap_start`` and two cycles before its read of entry 0. A ``# place set 0 commit`` line states the order, and the model gives a record from a new filter. The landing was found with a display probe in a scratch copy, at 941 ps and at 833 ps, in the main tree, the late change's tree and revision 2's tree. The window is one cycle wide, so the idle cycles ahead of the capture were swept to a register clock phase at which the write at beats 116 to 119 lands in it at both periods. The idle cycles after the one-cell capture are 28 shorter, so the empty capture segment keeps its clock phase and its reset length.

The run fails on the scheduler of 0ed9223 at 941 ps and 833 ps in all three trees, at the record that the one-cell capture should give::

    ERROR 60754.254 ns: report beat 770 is 14290000aefa4102, expected 14280000aefa4102 (case line 18466)
    BENCH FAIL: 10 check(s) failed in test full_list, stopped at case line 23130

It passes on 6dd7d1d. On 94f2b60 the new case fails first, and its mismatches reach the testbench's limit of ten before the empty capture segment, so the run stops there. With only this repair patched into 94f2b60's scheduler in a scratch copy, the segment still fails inside itself as before (a drain time-out at case line 25376). The write beats were swept in the main tree only, and the other two trees were run at the committed beat.

3 Layouts (runs 150, 151 and 155)
=================================

Run 150 built every level from 6dd7d1d. The compact derivative's finish stage failed its placement check (DPL-0033) on six cells of spare cluster 66, one of its two ``ctrl_clk`` clusters. The spare stage gave a cluster the group of the fence that held its center, and cluster 66 stood across the west edge of the register port's fence. A cluster now joins a fence's group only when the fence holds all of it (cb3af89). Run 151 built all five levels with it, and the frozen design's and the speed grade's routed DEFs did not change.

Run 152, the frozen design's record run on run 151's database, failed sign-off's slack check on two input ports:

::

    fail hold/func/FF: -0.001896 ns (at least 0), re_tag[14] to u_capture.tag_q[14]$_DFF_P_/D; 2 of 37012 endpoints miss

The flow had reported +5.9 ps for the same database. The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read. The route stage read them before any wire existed, and picked a register that arrives 7.4 ps later at FF than the one that extracted wires give, so the flow saw every input's hold 7.4 ps better than sign-off. Reading the constraints again on the extracted database gave -1.5 ps for that path in the flow as well. The route stage now reads them again after each estimate and after extraction, and the finish, late change and revision 2 stages after their extraction (34a7df1). Runs 153 and 154, the derivative's and the late change's record runs on run 151's databases, were stopped when the cause was found.

Run 155 built every level with both fixes. The table gives each level's stages by the flow's figures: setup at SS and hold at FF in ps.

==================  =============  =============  =============  =============  ===========  ==============
Level               Clock tree     Global route   Routed         Cells          SLVT         DEF
==================  =============  =============  =============  =============  ===========  ==============
Frozen              +24.4, +6.3    +20.4, +15.0   +14.4, +1.2    100,600        3.8%         96e2d59e8d47
Late change         --             +14.5 new      +39.0 new      1,124 added    3.8%         7fa8fc988a42
Revision 2          --             +102.1 new     +97.6 new      0 added        3.8%         4c1621ccfde8
Speed grade         +17.0, +7.1    +23.2, +15.0   +25.0, +9.5    104,014        10.2%        c8fe0f93cc3e
Compact             +21.2, +6.9    +19.4, +15.0   +30.0, +10.4   100,128        5.5%         d1cc33cc2abb
==================  =============  =============  =============  =============  ===========  ==============

The frozen design's worst hold at FF by the flow is now an input path, ``scan_in[1]`` to the first flop of chain 1, and its worst setup path (+14.4 ps) carries a hold buffer that the route stage's repair put on ``u_reduce.lanes_energy[34]``. Sign-off reads +24.0 ps of setup and +4.2 ps of hold at FF on the same database (run 156). The late change's cone script compared 1,416 register pins, found 259 registers changed, added 1,124 cells (bound 1,263) and removed 947 (bound 957), and moved no start cell. Revision 2's stage placed its 37 gates on eleven clusters and the flag on ``spare_42_flop0``, 0.7 to 40.3 um from the pins they meet, and rerouted 76 nets. The equivalence checker proved each routed netlist equal to its RTL (the frozen design at the clock tree stage, the late change, revision 2, the speed grade and the derivative routed). The own checks passed on every level: scan shift through the nine chains, the four-state reset check, the targets tables, the floorplan checks and the chain traces of the routed DEFs.

The frozen design's chains now hold 2,237 flops on chains 0 and 4, 2,238 on the other ``clk`` chains and 86 on chain 8. Each spare flop of the released levels takes the clock of the register nearest to it, and on this placement the flop of cluster 45, beside the register port, is nearer a ``ctrl_clk`` register, so it is on ``ctrl_clk`` and chain 8. The derivative's ``ctrl_clk`` spare flops are in clusters 39 and 66, the speed grade's still in 45 and 79.

4 Sign-off records (runs 156 to 160)
====================================

Runs 156 to 160 renewed every level's row of ``runs/signoff.csv`` on run 155's databases with ``--only bench,size,placement,routing,power,slack,constrained,exceptions --record``. In runs 157 and 158 the routing check's rules item was killed by the machine's memory limit, while three sign-off runs and the own checks ran side by side. Its other items and every other check passed, and the recorded figures do not come from that item. The table sets the new figures beside release 1.6's rows.

=============  ================  ================  ==============  ===============  ==============
Level          Setup ps          Hold ps (FF)      Power mW        Wire um          Synthesized
=============  ================  ================  ==============  ===============  ==============
Frozen         +35.4 to +24.0    +4.4 to +4.2      135.91, 135.57  719,481 710,540  92,786 92,336
Late change    +35.4 to +24.2    +4.4 to +4.0      135.92, 135.58  728,304 719,810  94,345 92,629
Revision 2     +35.4 to +24.2    +4.3 to +4.3      135.92, 135.58  730,059 721,421  92,384 92,636
Speed grade    +25.6 to +29.6    +2.9 to +9.8      155.11, 154.06  734,506 746,841  93,487 93,881
Compact        +33.6 to +37.4    +4.5 to +11.3     135.27, 135.82  699,985 719,226  92,384 92,636
=============  ================  ================  ==============  ===============  ==============

5 Hold buffer census
====================

The census of each level (``runs/census/release_1_7_*``) reads run 155's routed netlist and its record run's power table.

=============  ============  ===========  ==========  =============  ===========================
Level          Hold buffers  On SI pins   SRAM pins   Cell area um2  Bound
=============  ============  ===========  ==========  =============  ===========================
Frozen         2,782         1,550        0           15,384.4       2,465 / 1,424 / 15,468.8
Late change    2,781         1,550        0           15,403.1       as frozen
Speed grade    2,032         1,220        86          15,878.3       3,000 / -- / 16,870
Compact        2,376         1,440        23          15,341.8       3,000 / -- / 16,870
=============  ============  ===========  ==========  =============  ===========================

The frozen design and the late change exceed both hold buffer bounds, which release 1.6 had met (2,050 and 1,271). The clock tree of the new placement spreads the ``clk`` arrivals at FF over 54 ps, against 37 ps on release 1.6's tree rebuilt from 0ed9223 in a scratch folder, and its port registers lie 24.9 ps from the mean at SS (8.2 ps). The route stage's repair then buffered 1,119 flop D pins (647) and 1,550 SI pins. Run 151's database, before the port reference fix, had 2,667 and 1,539 (census in a scratch folder), so the tree, not that fix, set the count. The miss is listed in ``signoff/pending``. Sign-off passes on both databases.

The compact derivative takes 135.82 mW on the workload, 0.24 mW more than revision 2's 135.58 mW, against its bound of at most revision 2's power. Its clock tree takes 0.14 mW less and its registers, other logic and hold buffers 0.36 mW more, on 0.3% shorter wires. The cause of the logic's share was not found, and the miss is listed in ``signoff/pending``. In release 1.6 the derivative took 135.27 mW against 135.92 mW.

6 Release run and CI (runs 161 and 162)
=======================================

Run 161 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=8`` from a clean clone of acd24db with an empty HOME and an empty build folder. It rebuilt the DEFs of run 155 byte for byte and gave SIGNOFF PASS with the release bars for all five databases, in 147 minutes:

::

    SIGNOFF PASS rochlitz_ncm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each level passed its record check (18 of 18) against the rows of runs 156 to 160. The table gives the figures of the release run that the README cites.

==================  ==========  ==========  ============  ==========  ===========  =============
Level               IR VDD      IR VSS      Clock slew    Port skew   Coverage     Mutants
==================  ==========  ==========  ============  ==========  ===========  =============
Frozen              1.88%       1.86%       46.8 ps       20.0 ps     99.4, 98.2%  29/30, 18/20
Late change         1.88%       1.86%       46.8 ps       20.1 ps     99.4, 98.4%  29/30, 18/20
Revision 2          1.88%       1.86%       46.8 ps       20.1 ps     99.4, 98.4%  29/30, 18/20
Speed grade         2.13%       2.11%       41.6 ps       24.5 ps     99.4, 98.4%  29/30, 18/20
Compact             2.26%       2.20%       42.9 ps       18.8 ps     99.4, 98.4%  29/30, 18/20
==================  ==========  ==========  ============  ==========  ===========  =============

Clock slew is at TT on extracted wires, and port skew the ``clk`` port registers' largest distance from the mean arrival at SS.

The own checks and the chain traces of the routed DEFs passed on every level. Run 162, CI from a fresh clone of acd24db with an empty HOME, passed 21 of 21 steps in 23 minutes beside run 161.

Run 163 ran sign-off's clocks and electrical checks alone on run 155's frozen database while the records ran, because the own checks' clock slew estimate of 78.4 ps at TT (49.4 ps in release 1.6) stood above the 60 ps limit that sign-off judges on extracted wires. Both passed, with a clock slew of 46.8 ps at TT (``u_sched.sort_key[1][7]``), port registers within 20.0 ps of the mean at SS and a worst signal slew of 238.5 ps at SS, in 35 minutes.

7 What was not run or not met
=============================

- The frozen design's and the late change's hold buffer census exceeds both bounds, and the derivative's workload power exceeds revision 2's (section 5). Both stand in ``signoff/pending``.
- The routing check's rules item of runs 157 and 158 was killed by the machine's memory limit. Run 161 passed it on the same databases.
- The write beats of the set-read commit were swept in the main tree only.
- On 94f2b60 the ``full_list`` run now stops at the new case before its empty capture segment, so that segment's failure on the old RTL was shown only with this repair patched into 94f2b60's scheduler.
