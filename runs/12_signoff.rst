========================================
Runs 18 to 22: first sign-off of a route
========================================

Run 18 was the first routed database with a GDS (see the record of runs 11 to 18). The sign-off command with the groups slack, clocks, electrical, placement and routing took 43 minutes at four cores. Placement passed, and the other four groups failed. The table below lists the failing items.

==========  ============================================================================
Group       Failing items of run 18
==========  ============================================================================
slack       setup at SS -145 ps, 44 of 36,908 ends, all in the filter's multiplier
            (``u_filter.recip`` to ``u_filter.product_low`` and ``product_high``)
electrical  slew over 320 ps on 77 pins at SS and 13 at TT, worst 420 ps on a filter
            net, then the SE pins of ``u_energy.inoise_old``
clocks      clock slew at TT 62.1 ps on 15 of 17,894 register clock pins (at most 60)
routing     3,200 checker markers, most at the east channel, about 630 on M4 at the
            east pins of bank columns 2 and 3, and 4 open nets at the east channel
==========  ============================================================================

Hold passed at every corner (+3.3 ps at FF, +10.8 ps at SS), the port registers lay within 23 ps of the mean arrival, and the clock latency was 301 ps at SS.

The setup misses, the slew misses and the open nets all lie in the channel between the I+N and report queue SRAMs and under the filter state SRAM, which global routing had already shown as the one crowded place (runs 11 to 17). The wires of the filter's multiplier detour there: its full adders (FAx1, which has no larger size) drove 5 fF after the tree and 13 fF on global routes, and the path lost 220 ps. Repair on global routes came back to +19 ps in run 18 and was then taken back, because it cost hold slack. A second round of repair padded 1,574 ends that met hold and lost another 130 ps. The slew misses at the scan enables were left because repair on global routes skipped the nets under case analysis.

Fixes were tried in runs 19 to 21, each from the floorplan on. The table below lists them with their results.

=====  ==================================================================  =================================
Run    Change                                                              Result
=====  ==================================================================  =================================
19     bank columns moved to where the nearer first inner M5 track is      global route 277 tracks over
       deepest (30 nm at both edges), one round of repair on global
       routes, setup repair there with a hold margin of -10 ps
20     partial blockage at 45% over the whole east channel                 legalizing the hold buffers moved
                                                                           cells 110 um, -159 ps behind the
                                                                           tree, 33 tracks over
21     as 19, with a slew margin of 20% and the scan enable nets in        -482 ps on global routes, stopped
       repair on global routes
=====  ==================================================================  =================================

Every change to the floorplan or to repair behind the tree moved the placement of the east field, and with it both the overflow and the slack, by far more than the change could gain. Floorplan and placement repeat exactly from the same inputs (run 22 reproduced run 17's placed DEF and clock tree figure for figure), so run 22 keeps the floorplan, placement and clock tree stage of runs 17 and 18 and changes only the route stage: one round of repair on global routes, setup repair there with a hold margin of -10 ps, and repair_design with the nets under case analysis and a slew margin of 20%.

A second run of the same flow files into a scratch folder (run 23) gave the same figures at every stage, so the flow as it stands reproduces run 22 from the committed synthesis netlist.

Run 22 took 17 minutes from floorplan to picture, 6 of them in detailed routing, at a peak of 3.5 GB. The table below compares its sign-off with run 18's.

===============================  ============  ============
Sign-off figure                  Run 18        Run 22
===============================  ============  ============
Setup at SS, ps                  -145          -112
Ends that miss setup             44            38
Setup TNS at SS, ns              -1.82         -1.65
Hold at FF, ps                   +3.3          +2.6
Pins over the slew limit, SS     77            139
Pins over the slew limit, TT     13            6
Clock slew at TT, ps             62.1          64.2
Router checker markers           3,200         3,044
Open nets                        4             10
===============================  ============  ============

Run 22's worst setup path now runs from ``u_energy.result_restart`` to ``u_energy.fin_n[17]`` through a net in the east channel whose slew reaches 538 ps, and the slew misses there rose, so the slew margin on global routes did not reach what detailed routing added in the channel. The open nets and most checker markers lie in the same channel. Port registers stayed within 23 ps of the mean arrival, and 42 register clock pins had a slew over 60 ps at TT (15 in run 18). The clock slew at TT and the bank column violations were not addressed in run 22, since both need a change ahead of the route stage. The cause in the floorplan, the east channel through which every eastbound route passes, was not changed.
