==========================================
Runs 03 and 04: RTL freeze and placement
==========================================

The RTL was frozen at commit 06ca9df, after the four-state fixes of the capture's counter reset and the filter's first update. Synthesis (run 03) counted 91,500 cells before scan, 17,894 registers, 13,057 um2 of cells. The outline was derived again from this netlist and pinned in the flow settings: core 269.46 x 132.57 um (35,722 um2), die 273.78 x 136.89 um (37,478 um2), 53.95% at the floorplan with 6,061 um2 of macros and 156 um2 of taps.

Global placement (run 04) met the clock with ideal clocks. Utilization was 57.1% after placement, scan and port buffers, with 95,920 standard cells of 14,722 um2, and 7.6% of the cells were SLVT. The floorplan check passed all 98 of its checks. The region densities and the worst paths are listed below.

===========  =======
Region       Density
===========  =======
west         0.428
residual     0.563
center       0.572
accumulator  0.246
east         0.413
===========  =======

=====================================================  ========
Endpoint                                               Slack ps
=====================================================  ========
``u_lane[3].u_lane.lane_energy[30]``                   24.3
``u_reduce.bin_energy[0][30]``                         27.3
``u_lane[4].u_lane.component_square[3][28]``           35.9
=====================================================  ========

Hold, propagated clocks and routing were not part of this run.
