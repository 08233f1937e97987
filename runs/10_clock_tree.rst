=================================================
Run 10: clock tree, hold repair and a first route
=================================================

Run 10 took the placed design of run 04's flow, on the netlist before the RTL freeze (97,810 cells before scan), through the new clock tree, routing and finish stages in a scratch folder, from the working tree. It fixed how the SRAM clock pins join the tree and how hold is repaired, and it showed the global route overflow and the router violations that runs 11 to 14 deal with.

The clock tree is built with the SRAM clock pins disconnected, and the pins are then joined to the register tree. Joined straight to the nearest leaf net, the I+N, SSS and filter state SRAMs all went to one leaf whose nearest register clock pin lay 36 to 66 um away, and their clocks came 100 to 160 ps after the registers (latency up to 452 ps at SS against 247 to 290). Hold at FF then missed by 163 ps, and hold repair at a margin of 15 ps inserted 14,387 buffers. Each SRAM now takes a leaf buffer of its own for its clock pins (BUFx16f, since each SRAM clock pin loads 25 fF), placed beside the pins and fed by the net that feeds the nearest leaf buffer.

Of the 9,300 ends under 15 ps of hold slack at FF, 8,000 were scan inputs (SI), which take the previous flop's QN with no logic between. The hold margin is 5 ps, which leaves 3,500 ends to pad. Hold buffers stand beside the SRAM pins, and their legalization moved cells by up to 72 um and cost 700 ps of setup, so setup and hold are repaired a second time after the first detailed placement. The second legalization moved nothing.

The table below compares the clock tree stage before and after these changes.

================================  ===============  ===============
Figure                            First try        Run 10
================================  ===============  ===============
SRAM clock latency at SS, ps      up to 452        up to 327
Hold buffers                      14,387           8,313 (RVT)
Setup WNS at SS, ps               -675             +24.5
Worst hold at SS / FF, ps         -17.5 / -28.7    +17.6 / +4.8
Standard cells                    --               112,490
SLVT share                        8.9 %            12.1 %
================================  ===============  ===============

Global routing ended with 820 tracks of overflow on 779 gcell edges (480 on M6) and went on, since the router stops only where edges run short of real tracks. The route stage now stops at any overflow. Detailed routing took 2 minutes and left 1,782 violations, 1,500 of them on M4 at the pins of the bank SRAMs in columns 0 and 1. An M5 track there runs 6 to 10 nm inside the pin edge, so the router drops a via onto the pin whose M4 enclosure meets the bank's supply stripes (Lef58 end-of-line, corner spacing, shorts). Columns 2 and 3, whose nearest inner track lies 18 nm or more inside, had none. Setup after extraction was -186 ps on the filter's multiplier, whose wires detoured around the overflow.

The finish stage and the GDS merge ran on this database: 113,193 cells, fill in every row, a 190 MB GDS in 2.5 minutes with the five SRAM masters as empty cells.
