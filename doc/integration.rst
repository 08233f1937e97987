==============================
Rochlitz-NCM integration notes
==============================

Rochlitz-NCM is delivered as a hard block for the top level. This document lists what the integrator receives and what the top level must provide. The ports and registers are specified in the interface document, and the behaviour in the specification.

1 Views
=======

Five routed databases are delivered: the frozen design, the late change (section 6), which is the frozen database with the accumulator's new logic, revision 2 (section 7), which is the late change's database with spare cells reconnected in the metal layers, the speed grade of revision 2 at 1.2 GHz (section 8), and the compact derivative of revision 2 in a 183.60 um square (section 9). ``make views`` builds the hand-off views of the frozen database into ``build/views/``, ``make eco-views`` those of the late change into ``build/eco/views/``, ``make metal-views`` those of revision 2 into ``build/metal/views/``, ``make fast-views`` those of the speed grade into ``build/fast/views/``, and ``make compact-views`` those of the compact derivative into ``build/compact/views/``. All five sets have the same names and pins, and the first four the same outline. The views are listed below.

==================================  ============================================================
View                                Content
==================================  ============================================================
``rochlitz_ncm.gds``                Layout merged with the ASAP7 standard cells
``rochlitz_ncm.lef``                Abstract with pins, obstructions and the M9 supply pins
``rochlitz_ncm_<corner>.lib``       Timing model of the block, one per corner (SS, TT, FF)
``rochlitz_ncm.v``                  Final netlist with scan
``rochlitz_ncm.spef``               Parasitics of the routed block, one set for every corner
``rochlitz_ncm_func.sdc``           Functional constraints, as signed off
``rochlitz_ncm_shift.sdc``          Scan shift constraints, as signed off
``rochlitz_ncm.pins``               Pin order by edge
==================================  ============================================================

The kit gives one set of extraction rules, so the parasitics are the same at every corner (sign-off reads 109.8 pF of wire capacitance at SS, TT and FF, run 161). Each timing model is written in a session with only its own corner loaded, from constraints without the driving cells of the ports, so that the model's clock-to-output is not that of another corner.

2 Clocks and resets
===================

``clk`` (941 ps) and ``ctrl_clk`` (4.0 ns) are independent. The top level must not relate them. Both enter on the south edge. The block's own tree starts at the ``clk`` pin, and the timing model carries its insertion delay.

``rst_n`` and ``ctrl_rst_n`` may be asserted and released asynchronously to the clocks. Each is synchronized inside the block by a plain two-flop synchronizer, so a reset pulse must span at least two rising edges of its own clock, and that clock must run while the reset is low. A reset of one domain alone is allowed at any time (interface, section 7). After a core reset the cell list must be written again, and STATUS.CORE_RESET tells software that it was reset.

3 Interfaces
============

The west RE stream and the east report and RSSI streams are timed on ``clk``. The budgets of the block are 380 ps for the RE stream, 470 ps for the report stream and 420 ps for the RSSI stream, counted from the mean clock arrival at the block's port registers. The top level keeps the rest of the period for its own wiring. ``rpt_ready`` drives the block's output register directly (interface, section 4.3), so its input budget must hold.

The RE stream's pins are centered on the west edge and the register port's on the north edge. The filter-state SRAM stands against the north part of the east edge, so the report pins (``rpt_valid``, ``rpt_data``, ``rpt_ready``) and above them the RSSI pins (``rssi_valid``, ``rssi_data``) are centered on the free south part of that edge, between about y = 14.7 um and y = 38.2 um. ``rochlitz_ncm.pins`` gives every pin's position.

The register port is asynchronous to ``clk`` and timed on ``ctrl_clk`` with 2.0 ns budgets. The controller must follow the four-phase handshake of the interface document, section 5.1.

4 Test
======

``scan_en`` selects shift. Nine chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are clocked by ``clk``, and chain 8 by ``ctrl_clk``. The spare flops are on the chains, so the chain lengths differ between the levels, as listed below. The late change and revision 2 leave the chains of the frozen design as they are.

=================================  ==============================================  ============
Level                              Chains 0 to 7 (``clk``)                         Chain 8
=================================  ==============================================  ============
Frozen design, late change,        2,238 flops each, chains 0 and 4 2,237          86
revision 2
Speed grade                        2,238 flops each                                87
Compact derivative                 2,236 flops on chains 0, 1, 3, 4 and 6, 2,237   87
                                   on chains 2, 5 and 7
=================================  ==============================================  ============

Every scan flop has only an inverted output, so each stage inverts the shifted data, and the expected output of a chain follows from its length. Shift is timed at 100 MHz on both clocks.

5 Power
=======

The supplies VDD and VSS are pins on M9, which with M8 carries only power. The block is fed through 28 supply pads of 12 x 12 um on a 40 um grid, centred at (15 + 40 i, 8 + 40 j) um from the die origin for i = 0 to 6 and j = 0 to 3. A pad is VDD where i + j is even and VSS where it is odd, so each rail has 14 pads, and each pad's pin is the part of its rail's M9 straps under it. The top level must land one bump on every pad. The grid below them has M8 straps of 1.6 um at a 5.4 um pitch and M9 straps of 4.0 um at a 10 um pitch, one VDD and VSS pair centred under each pad column, so nothing of the top level's grid is needed inside the block.

At the workload's 135.6 mW (TT) the static drop of the frozen database is 1.88% on VDD and 1.86% on VSS (sign-off, run 161). The pads of each rail carry about 194 mA together, 14 mA a pad on average and up to 28.6 mA (VDD) and 29.7 mA (VSS) at the pads beside the north and south residual banks (``make pad-currents``, from the drop solution of run 161). The block's static IR-drop limit is 3% per rail. In a hierarchy the limit is shared between the levels, since their drops add: the top level's grid must be designed so that its own drop and the block's together stay within the chip's budget.

6 Late change
=============

The changed database makes the energy sums saturate and reports a saturated period in the record's SAT flag (specification, section 11; interface, section 8). It was made from the frozen database by an engineering change (``make eco-layout``): the next-state logic of 259 accumulator registers was replaced by that of the patched RTL's synthesis, 1,124 cells were added in the accumulator column beside the beam SRAMs and 947 removed, and no other cell moved, spare cells included (run 155). Outline, pins, pin order, macros, power grid, clock tree and scan chains are those of the frozen database, so the top level needs no change beyond taking the new views. The clock latency, port budgets and power pads of sections 2, 3 and 5 hold for both databases.

7 Revision 2 and spare cells
============================

Revision 2 adds STATUS bit 3 REPORT_STALL and reads ID 0x4E434D02 (interface, section 9). It was made from the late change's routed database in the metal layers alone (``make metal-layout``): 37 spare gates and one spare flop of eleven clusters were reconnected, 76 nets were routed again on M1 to M7, and no cell was added, removed, moved or resized (run 155). Base layers, fill, pins, pin order, outline, clock tree, scan chains and the supply layers are those of the late change, so the top level takes the new GDS, netlist, parasitics and timing models and nothing else.

The frozen design, the late change, revision 2 and the speed grade carry 80 clusters of spare cells in their base layers (specification, section 8.4), and the compact derivative 67 (section 9). Every standard cell lies within 20 um of a cluster, or 45 um in the narrow SRAM pin channels. Revision 2 uses eleven of its 80 clusters. A later metal-only fix starts from revision 2's database and takes spares of the 69 clusters still whole or the unused cells of the others. Each spare flop of the released databases is on the clock leaves and scan chain of its nearest register's clock, with D tied low, so a fix that uses one reconnects its D alone. Cluster 45's flop, beside the register port, is on ``ctrl_clk`` and chain 8, and the other 79 are on ``clk``.


8 Speed grade
=============

The speed grade ``rochlitz_ncm_fast`` runs revision 2's function with ``clk`` at 833 ps (specification, section 13). It is a layout of its own on every layer, but its outline, pins, pin order, macro places and orientations and power grid with its supply pads are those of the frozen database, so the top level can place either grade in the same spot with the same pin access and bumps. ``make fast-views`` builds its views into ``build/fast/views/`` under the names of section 1. Its timing models, netlist, parasitics and GDS differ from revision 2's and must be taken together. The functional constraints are ``rochlitz_ncm_func.sdc`` of that folder, with ``clk`` at 833 ps, the port budgets of section 3 in ps and the crossing bound at 833 ps. ``ctrl_clk``, the register port and scan shift are as in sections 2 to 4, and the shift constraints bound the crossings at 833 ps too.

The grade carries 80 spare clusters as the released databases do, every cluster's flop on ``clk``, and two more spare flops on ``ctrl_clk`` leaves and the ``ctrl_clk`` chain in the clusters nearest the register port's front end (section 4). The ``clk`` insertion delay of the grade differs from revision 2's, so a top level that balances its own registers against the block must use the grade's timing models.


9 Compact derivative
====================

The compact derivative ``rochlitz_ncm_compact`` runs revision 2's function at the released clock in a square die of 183.60 x 183.60 um (specification, section 14), for a slot beside a derivative's FFT. Its outline, pin places, macro places and supply pads are its own, so the top level takes its LEF, GDS, netlist, parasitics and timing models together, and none of them mixes with another level's. Every port keeps its edge and its order along that edge, so the top level keeps its bus order and only the pin coordinates change. The pins are listed below by edge, and ``build/compact/views/rochlitz_ncm.pins`` gives each one's place.

========  =====  ====================================================
Edge      Pins   Span along the edge
========  =====  ====================================================
West      82     y 82.09 to 101.53 um, input bus and its handshake
East      99     y 52.04 to 75.56 um, report and RSSI outputs
North     79     x 82.43 to 101.15 um, register port
South     23     x 89.15 to 94.43 um, clocks, resets and scan
========  =====  ====================================================

The supply pins are 25 pads of 12 um on M9, five by five on a 40 um pitch from (15, 8) um, VDD where column plus row is even and VSS where it is odd. The constraints of both modes, the clocks, the port budgets and the register port are those of sections 2 to 4. The derivative carries 67 spare clusters, every standard cell within 20 um of one (45 um in narrow SRAM pin channels), with two ``ctrl_clk`` spare flops beside the register port on chain 8 (section 4).
