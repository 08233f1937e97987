=========================================
Runs 27 to 34: the east field laid again
=========================================

Runs 11 to 24 failed in one place, the passage under the filter-state SRAM through which every eastbound route of the old east field had to pass (review row R12a). From run 27 on the east field follows its data flow (specification, section 8.1): ``u_inoise`` on the north edge facing the accumulator channel, ``u_filter_state`` flush with the north-east corner facing west, ``u_report_queue`` on the south edge facing the report strip, and the east pins on the free south part of the east edge. Every run took the netlist of the committed flat synthesis script (sha256 e63b099116b6, 91,500 cells before scan), and no run let an overflow pass into detailed routing.

The first global route of the new field (run 27) ended with 4 congested gcell edges, against 18 tracks on 18 edges in run 17 on the old field and 727 on 505 edges in run 16 with the same flat netlist. Global route demand fell from its old peak in the east field to 26% of the capacity overall, and the tightest area read 119% of what detailed routing can fill, on 3.0% of the die. Setup after the clock tree was +30.5 ps at SS with hold met at both corners.

What was left moved with each change, always one track over on single gcells of 0.57 um.

- Run 28 put the report pins low, facing the report queue, and the RSSI pins above them, where their wires come down from the middle band (review finding E7). It also gave the clock tree a sink slew target of 45 ps (below).
- Run 29 aimed the placer's cell swelling at 0.9 of the capacity. The placer's estimate read the top 5% of horizontal routes at 1.17, but no cell was swollen, and the overflow stayed at 6 edges. The option was taken out again.
- Run 30 lowered the placement density target from 0.65 to 0.60. The tightest area fell to 118% on 1.7% of the die, and the 4 edges left all lay at x = 180 um, y 56 to 60 um, just inside the north-east corner of the scheduler's fence.
- That fence was half the center wide and 59 um high, so its east side faced the DMRS-energy SRAM for 42 of its 59 um, and the 631 nets between the scheduler and the accumulator left it through 17 um above that SRAM. Run 31 made the fence reach the north energy SRAM, 31 um wide and 90 um high, and 2 edges were left, inside the scheduler's sort network at x = 164 um.
- Run 32 lowered the fence's density to 0.50. The placement came out with 9% more wire and 18 edges, so the change was taken back.
- Run 33 gave M4 a capacity cut of 0.10 instead of 0.15. The placement was that of run 31, and the same 2 edges stayed (capacity 12 and 19 tracks), so the cut went back to 0.15. The gcells there hold the pins of all the nets that cross them, so no detour helps.
- Run 34 spread the cells around an edge that stays congested after the router's own rounds (one site of padding on each side of every cell within 1.2 um, then legalizing) and routed again, at most three times. The router's own table read 0 after the second round, but the route stage still stopped: a route that ends clean can write the previous route's congestion report again, so the stage now counts the router's final congestion table instead. Run 35 was stopped when the check of the floorplan showed that the east pins still stood at the middle of the edge: the search for the free part of the edge took the filter state, 20 nm short of the core edge, for a macro not against it. Runs 28 to 35 therefore had the pins at the old place. Run 36, with the pins on the free south part, ended at 4 edges after three spreading rounds.
- The density map of run 36 after the clock tree gave the cause. Global placement left the accumulator channel at 25% density, as its partial blockage asks, but after the clock tree it held under 1%, and the strip just east of it, x 222 to 237 um, was packed at 95 to 110%. The legalizer takes a partial blockage for a full one and pushed every accumulator cell out of the channel onto its east edge, where the overflow of runs 27 to 36 sat (x = 223 to 229 um). Run 37 removes the blockage before the first legalization. It also took the new power grid (below). Global route ended at 0 at the first try, for the first time on this block, setup after the tree was +30.6 ps and on global routes +21.5 ps.
- Detailed routing of run 37 ended at 240 violations after four rounds, all at the pins of bank columns 2 and 3. The search that keeps M5 tracks off the banks' pin edges worked in microns, and rounding let a track stand exactly on column 2's west edge. It now works in database units and keeps both the M3 and the M5 tracks at least 15 nm inside each pin edge (run 38). Hold at FF after routing was -5.8 ps on global-route repair with a 5 ps margin, so the repair on global routes now keeps 15 ps.

The table below lists the global routes.

=====  ==================================================  =====  ============  ===========  =============
Run    Change                                              Edges  Tightest      Setup after  Hold at FF
                                                                  area          the tree ps  after the
                                                                                             tree ps
=====  ==================================================  =====  ============  ===========  =============
27     new east field                                      4      119%, 3.0%    +30.5        +5.6
28     pin order, clock sink slew target 45 ps             5      120%, 3.0%    +29.8        +5.8
29     placer swelling aimed at 0.9                        6      119%, 2.5%    +22.7        +5.0
30     placement density 0.60                              4      118%, 1.7%    +17.5        +5.3
31     scheduler fence up to the north energy SRAM         2      120%, 1.8%    +21.4        +5.2
32     scheduler fence at density 0.50                     18     120%, 5.1%    +20.6        +5.7
33     as run 31, M4 cut 0.10                              2      119%, 2.0%    +21.4        +5.2
34     spreading around congested edges                    0 (a)  120%, 1.8%    +21.4        +5.2
36     east pins on the free part of the edge              4      --            +20.3        +5.6
37     blockage removed before legalizing, new grid        0      --            +30.6        +5.7
=====  ==================================================  =====  ============  ===========  =============

The tightest area is the router's figure for its most crowded 2 x 2 um, with the share of the die above 100%. (a) After two spreading rounds, by the router's own table; the stage stopped on a stale report.
