======================================================================
Run 96: revision 2 with the untouched wires held
======================================================================

Revision 2 reconnects 37 spare gates and one spare flop of the late change's routed database and reroutes the 75 nets that this touches (run record *Runs 77 to 90: spare cells, revision 2 on spares, release 1.3*, section 4). In runs 81 and 85 the detailed route also moved short pieces of four nets that it was not given (``_019543_``, ``_019579_``, ``net3795`` and ``_037825_``), against the rule that the change reroutes only the nets it touches. Run 96 rebuilds revision 2 with the untouched wires held during the route and with a comparison of the wires in the stage itself. RTL, patch netlist, spare assignment, constraints and the late change's database are those of release 1.3.

1 Cause
=======

The detailed router loads the wires already in the database and may move them to make way for the nets it routes. Wires of type FIXED do not stop it and stall the route, and dont_touch does not stop it either. The stage gave the router only the touched nets, but nothing kept their neighbours in place, and the stage wrote the database without looking at the other nets' wires. The four moved nets were found afterwards, by comparing the DEFs.

2 Fix
=====

``flow/metal.tcl`` now holds every untouched signal net for the detailed route. Each of the 109,396 nets is made special, its wire and via shapes are copied into special boxes (1,980,801 in all), and its own wire is detached. The router treats special boxes as obstacles and routes only the 75 touched nets. After the route the boxes are removed, the nets are made ordinary again and each gets its own wire back unchanged. The hold and release take under a second.

A special net has no parasitics for the timer. Held without them, the new logic showed +123.4 ps of setup to the router instead of +45.0 ps, the router took it for far from critical, and the routed slack came to +29.7 ps. The stage therefore writes the global-route estimate to SPEF before the hold and reads it back for the held nets, after which the router sees +45.0 ps again.

Two checks follow the route before the database is written:

- The router's rule check runs again on the whole database with the real wires back (``metal_drc_held.rpt``). The stage stops if it finds more violations than the route left, since the router saw the held wires only as boxes.
- ``flow/wire_changes.py`` compares the new DEF with the late change's (``metal_wires.txt``) and stops the stage if a net outside ``metal_nets.txt`` has other wires, a component differs, or a wire changed on a layer outside M1 to M7 and V1 to V6. The DEF is then deleted and no database is written.

The stage runs at four threads, set in the script, where it used the placement count of eight before. Four stage runs of the same inputs gave the same DEF (sha256 04d2864fb599).

A scratch session that reads the DEF, holds the nets the same way and routes the touched nets was tried first. It routed them in 7.6 s (10 s for the whole session), but reading its wiring back into the database as a DEF update changed no wire. The route would have had to be spliced into the DEF text, and a database read from that DEF loses what only the database holds, such as the dont_touch marks of the spares and their tie nets. The hold in the stage's own session, read from the database, ran without a crash in all twelve sessions that routed so, with the wires detached rather than destroyed.

3 Commands
==========

The stage, its equivalence job, the bad inputs of the comparison and the sign-off's layout checks were run with the commands below. The second equivalence job ran into a folder of its own, because the netlist was unchanged and make kept the earlier proof.

::

    make metal-layout metal-equiv-layout THREADS=4
    make metal-equiv-layout THREADS=4 METAL_EQUIV_LAYOUT_DIR=build/metal/equiv-layout-held
    make metal-wires-bad THREADS=4
    signoff run signoff/rochlitz_ncm_metal.toml --only frozen,drc,routing -j 4 --out build/signoff_metal_layout

4 Results
=========

The stage report reads:

::

    nets rerouted                75
    overflow edges               0
    DRC violations               0
    new logic setup              45.0 ps global route, 35.0 ps routed
    new logic hold               43.6 ps global route, 47.2 ps routed
    run time                     41.8 s
    peak memory                  2.50 GB

and its comparison (``metal_wires.txt``):

::

    nets         109434 in the start, 37 added, 0 removed, 38 with other wires
    specialnets  2 in the start, 0 added, 0 removed, 0 with other wires
    components   574656 in the start, 0 added, removed or changed

    masks with changed wires  V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7

The 37 added and 38 changed nets are exactly the 75 of ``metal_nets.txt``. The route left 6, 1, 1, 1, 1 and 0 violations in its six iterations, and the check with the real wires back found none. The design's setup WNS at SS (+32.07 ps) and worst hold at FF (+5.40 ps) are those of run 85. A second build after the last edit of the make file gave the same DEF, GDS, database and netlist, in 44.3 s. The netlist equals run 85's byte for byte (sha256 37b460fa648a), and the equivalence checker proved it equal to the revision 2 RTL again in under a minute.

The figures before and after are compared in the table below. Run 85 is the rebuild of the release layout with the stage of release 1.3.

====================================  ==========================  ==========================
Figure                                Run 85                      Run 96
====================================  ==========================  ==========================
Nets with other wires than the start  79 (37 added, 42 changed)   75 (37 added, 38 changed)
Untouched nets among them             4                           0
Masks with changed wires              V1 to V6, M1 to M7          V1 to V6, M1 to M7
Special nets, components changed      0, 0                        0, 0
Cells added, removed, moved, resized  0                           0
Global route overflow                 0                           0
DRC after the route                   0                           0, and 0 with the wires back
New logic setup at SS, routed         +56.9 ps                    +35.0 ps
New logic hold, routed                +46.7 ps                    +47.2 ps
Stage run time, threads               12.1 s, 8                   41.8 s, 4
====================================  ==========================  ==========================

The run time grew with the held boxes in the detailed route (10.3 s against 2.4 s) and with the DEF comparison (about 11 s).

The new logic lost 21.9 ps of setup. Its worst path still runs from ``u_regs.access_addr[2]`` to ``u_regs.core_rdata[3]``, and the loss lies in three touched nets, whose load grew by about 1 fF each:

::

                             run 85            run 96
    access_addr[2]/QN        8.5 fF  105.3 ps  9.5 fF  110.2 ps
    _135851_/Y (AO32x1)      4.7 fF   55.2 ps  5.4 fF   59.1 ps
    spare_78_xor0/Y          3.7 fF   48.6 ps  4.6 fF   53.9 ps

The touched nets have about the same length as in run 85 (1,933 um against 1,929 um), and the QN net is even shorter (39.3 um against 40.2 um). It now runs on M2 to M6, where run 85 took it up to M7, so the extra load comes from where the wires lie and not from their length. The trials below were whole stage runs, and none won the slack back.

=============================================  ====================  ============
Route of the touched nets                      Setup seen by the     Setup after
                                               router                the route
=============================================  ====================  ============
Nets not held (run 85)                         +45.0 ps              +56.9 ps
Held, without the estimate                     +123.4 ps             +29.7 ps
Held, without the estimate, eight threads      not printed           +29.7 ps
Held, estimate read back (run 96)              +45.0 ps              +35.0 ps
Held, estimate read back, touched nets first   +45.0 ps              +35.0 ps
Held, estimate read back, another seed         +45.0 ps              +35.0 ps
=============================================  ====================  ============

5 Failures seen
===============

``make metal-wires-bad`` feeds the comparison two copies of run 96's DEF. In the first, one M5 segment of ``_019543_``, an untouched net beside the new wires, is moved by 48 nm. In the second, one M6 segment of the touched net ``revision2_load`` is put on M8. Both failed as expected:

::

    FAIL  1 untouched nets with other wires: _019543_
    masks with changed wires  V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7 M8
    FAIL  wires changed on M8, outside M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The stage itself was run once in a scratch folder with the late change's DEF altered in the same way, as if the route had moved ``_019543_``. It stopped after the route with ``metal: wires beyond the change`` and the first of the lines above, deleted its DEF and wrote no database. The comparison also fails on run 85's DEF, naming the four nets of section 1.

6 Sign-off layout checks
========================

The sign-off command judged run 96's database in the three groups below, with its own output folder. The verdict was SIGNOFF PARTIAL, since the other groups were left out.

=======  ======  ======  ==================================================================
Group    Result  Time s  Items
=======  ======  ======  ==================================================================
frozen   PASS    238     9 of 9: base layers, pins, pin order, outline, clock tree, V7, M8,
                         V8 and M9 with 0 changes, 75 nets rerouted, 0 cells changed
routing  PASS    858     6 of 6: 0 of 109,471 signal nets open, 0 shorts, 0 rule violations,
                         0 nets above M7
drc      PASS    1538    3 of 3: the GDS holds every wire, via, pin and cell of the database,
                         and the deck found 0 violations
=======  ======  ======  ==================================================================

The routing check notes that nets with a non-default rule were held to the LEF's spacing and not to that rule's. The deck's 70,098 markers of 14 rules that stock blocks break too are not judged. It ran on 79 of the die's 392 windows, drawn by its seed. Those windows hold 1,334 of the 4,747 path points of the touched nets' wires, and 53 of the 75 nets reach at least one of them.

7 Not done and open
===================

- The new logic has +35.0 ps of setup by the flow, against +56.9 ps in release 1.3. It still meets, with more margin than the design's worst path (+32.07 ps).
- The held nets are obstacles without their non-default rule, so the router kept the default spacing to the clock nets' wires. The rule check with the real wires back found no violation, and the sign-off's routing check held such nets to the LEF's spacing, so the clock nets' double spacing next to the new wires was not confirmed.
- The DRC deck saw about a quarter of the new wires (section 6). The rest were checked by the router's rules and the sign-off's routing check alone.
- Sign-off's timing, power, drop and function checks were not run on this database, and the views, the own checks and ``runs/signoff.csv`` were not made again. A whole sign-off of revision 2 is needed before the next release.
- The late change's stage shares the reroute but has no hold, since it places new cells among the old ones.
