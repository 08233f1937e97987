====================================
Runs 11 to 18: global route overflow
====================================

From run 11 on, the route stage stops before detailed routing at any gcell edge over its adjusted capacity, as counted in the congestion report. Runs 11 to 14 and 17 to 18 used the netlist of the committed synthesis script (sha256 51d935e2f19d, 91,500 cells before scan), runs 15 and 16 a netlist from a changed synthesis script that kept no hierarchy (sha256 e63b099116b6). All ran from the working tree on commit a6e58fb.

Run 11 placed with routability, and moved the western pair of bank columns two sites east, so that no M5 track runs within 15 nm inside a bank's pin edge (the cause of 1,500 router violations in run 10). Global routing still ended 840 tracks over on 735 edges, 616 of them on M6. The overflow lay at x 220 to 260 um and y 40 to 100 um. Every eastbound signal has to pass the band between the energy, I+N and report SRAMs and then go under the filter state SRAM, which is 84 um high, or over it on M6. M6 is the only horizontal layer there, since the SRAMs block M1 to M4 and M8 carries power only.

The capacity cut of 0.25 on every layer was then graded by pin access. With M6 and M7 at 0.1 (run 12) 19 tracks were left, 12 of them on M6. With M6 at 0 (run 13) 8 tracks were left, on M2 to M5 at the south-west corner of the filter state SRAM. A partial blockage at 45% around that corner (run 14) pushed the cells outward and raised the overflow to 187 tracks, so it was taken out again.

Runs 15 and 16 took the new netlist, whose paths name only registers, macros and clock gates. The fences then held only their registers (the register port's fence 119 of 164 um2), and global routing failed with edges short of real tracks (GRT-0116). Regions and fences now charge every gate to the unit of its nearest named cell, which restored both fences (1,039 and 9,036 cells), but global routing on that netlist still failed, with 727 tracks over on 505 edges and 76 edges short of tracks around the report queue SRAM's pins.

Run 17 went back to the committed synthesis netlist with the cuts below and ended 18 tracks over on 18 edges, one track each, all with free tracks. Most lie in a column at x = 240 um under the filter state SRAM, where an M5 strap and its via stacks to the rails take horizontal tracks. Run 18 let these 18 edges pass (ROUTE_OVERFLOW_ALLOWED) to reach a routed database by the deadline.

The table below lists global route overflow by run.

=====  ==========================================  ===========================  ================
Run    Change                                      Overflow, tracks on edges    Short of tracks
=====  ==========================================  ===========================  ================
11     routability placement, bank columns moved   840 on 735 (M6 616)          0
12     cut M4, M5 0.2 and M6, M7 0.1               19 on 19 (M6 12)             0
13     cut M6 0                                    8 on 8                       0
14     partial blockage at the filter SRAM         187 on 184                   0
15     netlist without hierarchy, cut M2 to M5     5,239 on 3,218               459
16     fences by charged unit                      727 on 505                   76
17     committed netlist again                     18 on 18                     0
=====  ==========================================  ===========================  ================

The overflow that is left comes from the floorplan. The east field funnels all traffic to the east strip through 48 um under the filter state SRAM, and no setting of the router takes that away. It was not tried to move the filter state SRAM or to widen the output strip.
