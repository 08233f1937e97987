# Rochlitz-NCM

Rochlitz-NCM is the neighbor-cell SSB measurement engine of a handset modem. It stores the SSS and PBCH-DMRS resource elements of a capture for two receive antennas in eight residual banks, correlates every listed cell of the carrier against SSS and Gold references generated on the fly, strongest first, cancels each detected cell from the residual before the next one is correlated, and filters RSRP, RSRQ, RSSI and SINR per cell and beam into two-beat report records. It is one flat ASAP7 block, `rochlitz_ncm`, with 14 SRAM macros, clocked at 1.0625 GHz (941 ps), with a 250 MHz register port. Five routed databases are delivered: the frozen design, the late change (saturating beam energies), revision 2 (a report-stall flag and ID 0x4E434D02), which is made in the metal layers alone on spare cells of the late change's layout, the speed grade, a layout of its own of revision 2's function at 1.2 GHz (833 ps) in the frozen design's outline, pins and power grid, and the compact derivative, a layout of its own of revision 2's function at 941 ps in a 183.60 um square.

![Routed layout, run 155](doc/images/routed.png)

The picture shows the routed frozen design of run 155 (`make doc-images`): residual banks in four columns on the north and south edges of the west half, the scheduler's fence around the cell list at the bottom of the center, the SSS and DMRS energy SRAMs on the north and south edges beside the accumulator channel, the I+N SRAM on the north edge east of that channel, the filter-state SRAM in the north-east corner, and the report queue on the south edge beside the report and RSSI pins. The 80 spare cell clusters are the short light green bars spread over the standard-cell area. The placed design of the same run is in `doc/images/placed.png`, and the gcell usage of its last global route in `doc/images/congestion.png` (blue empty, green about 70%, yellow 85%, red full; no gcell over capacity).

## Targets and results

Release 1.7 is commit acd24db. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of it, with an empty HOME, built all five databases and gave SIGNOFF PASS with the release bars for each of them (run 161), and the project's own checks and chain traces passed on each. The rows of `runs/signoff.csv` were recorded on the same databases (runs 156 to 160). Every script and patch of `eco/` is still part of the build. The runs of each release are described in `runs/`, those of release 1.7 in `runs/150_ended_sort.rst`. The tables below give the frozen design's targets; the late change, revision 2, the speed grade and the derivative have sections of their own.

**All five databases are signed off with the release bars in one run (run 161).** CI from a fresh clone of acd24db with an empty HOME passes 21 of 21 steps in 23 minutes, beside the release run (run 162).

The table gives each target of the specification with the measured figure on the frozen database and the run that gave it. Run 155 is the routed database, which run 161 rebuilt byte for byte, and run 156 recorded its figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +24.0 ps after routing (+14.4 ps by the flow) | run 156 on run 155 |
| Hold at SS, TT and FF | >= 0 | +20.0 ps at SS, +9.5 ps at TT, +4.2 ps at FF | run 156 |
| 16-cell capture, sustained workload | < 800 cycles | 778 cycles | run 156 |
| Cancellation loop, first read to first read | <= 46 cycles | 46 cycles | run 156 |
| RSSI latency | <= 7 cycles | 7 cycles | run 156 |
| Planned size | 50,000 cells (estimate) | 92,336 cells before scan, 100,600 routed | run 156 |
| Utilization at the floorplan | 54% | 54.10% of the synthesized netlist (60.45% routed) | run 155 (own checks) |
| Spare cells | about 80 clusters, < 1% of cell area, reach 20 um (45 um in narrow pin channels) | 80 clusters, 110.8 um2 (0.75%), worst reach 18.33 um and 41.34 um | floorplan check on run 155 |
| Outline | die 273.78 x 136.89 um | die 273.78 x 136.89 um (37,478 um2), core 269.46 x 132.57 um | run 156 |
| SLVT share | <= 28% of cells | 3.8% | run 155 (own checks) |
| Port registers from the mean clock arrival | <= 30 ps | 24.9 ps at SS, 17.4 ps at FF (own checks); 20.0 ps at SS (sign-off) | runs 155 and 161 |
| Clock slew at TT | <= 60 ps | 46.8 ps by sign-off's clocks check (flop clock pins of both clocks, extracted parasitics, TT libraries). The own checks' 78.4 ps is the flow's figure on RC estimated from placement | run 161; run 155 (own checks) |
| Signal slew and load | 320 ps; the check's load limit | worst 238.5 ps at SS; 14.0 fF at FF (limit 23.0) | run 161 |
| Routing | no open, marker or short | 0 of 109,306 nets open, 0 markers, 0 shorts | run 161 |
| DRC (flow deck) and LVS | no marker; no short or open | 258 rules, no marker; 0 shorts, 0 opens | run 161 |
| Static IR drop | <= 3% per rail | VDD 1.88%, VSS 1.86%, fed at the 28 supply pads | run 161 |
| Power on the workload | (reported) | 135.6 mW at TT, 105.1 mW of it the SRAM estimates | run 156 |
| Bench runs, RTL and both netlists | all pass | 16 of 16 bench items (twelve runs, the fault cases among them); gate-level 24 of 24 | run 161 |
| Final netlist against the RTL | equal | equivalence checker: synthesized netlist and clock tree stage's netlist proved; sign-off equiv: final equal to synthesized; rtl: every register paired, 14,269 of 17,980 next states proved and the rest without a difference in 64 random runs | runs 155 and 161 |
| Line and branch coverage | >= 90% | 99.4% and 98.2% | run 161 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 161 |
| Scan shift through all nine chains | every bit | 0 wrong bits, spare flops included | run 155 (own checks) |

The rtl check pairs registers by name. The 3,711 next states that rest on its random runs are squares, products and the adder trees behind them, grouped with their reasons in `runs/51_release_1_1.rst`, section 1.

## Spare cells

The frozen layout carries 80 clusters of spare cells (specification, section 8.4), inserted after global placement on a staggered 18 um grid and fixed. Each holds the eleven cells and the tie-low cell of the specification's table, all LVT. Each spare flop takes the clock of its nearest register and stands on that clock's leaves and scan chain with D tied low. In run 155 the flop of cluster 45, beside the register port, is on `ctrl_clk` and the other 79 on `clk`, so the chains hold 2,237 or 2,238 flops on `clk` and 86 on `ctrl_clk`. The floorplan check measures every standard cell within 18.33 um (x plus y) of a cluster, and within 41.34 um in the six SRAM pin channel sides too narrow for one (run 155, on the clock tree stage's DEF). The spares take 110.8 um2, 0.75% of the 14,757.2 um2 of standard cells without them, and utilization at the floorplan stays the netlist's 54.10%. `make check-floorplan-spare-bad` shows the check failing on the layout without the cluster whose loss leaves most cells beyond reach.

## Hold buffers, area and power

`make hold-census` counts the hold buffers by what they serve, the standard-cell area and the workload power split from a routed netlist and the power table of the sign-off run on it. The bounds below were set against release 1.2 (run 68's databases). Release 1.6's figures are on run 128's databases with the power of runs 132 (frozen design) and 134 (late change), release 1.7's on run 155's with the power of runs 156 and 159. The census files are in `runs/census/`.

| Figure | Bound | Frozen design, 1.6 to 1.7 | Late change, 1.6 to 1.7 |
|---|---|---|---|
| Hold buffers serving scan SI pins | at most 10% above 1.2 (1,424) | 1,271 to 1,550 (not met) | 1,271 to 1,550 (not met) |
| Hold buffers in all | at most 10% above 1.2 (2,465) | 2,050 to 2,782 (not met) | 2,050 to 2,781 (not met) |
| Standard-cell area | at most 1.2's plus spares plus 1% (15,468.8 um2) | 15,414.3 to 15,384.4 um2 | 15,437.8 to 15,403.1 um2 |
| Workload power, sign-off at TT | given | 135.91 to 135.57 mW | 135.92 to 135.58 mW |
| of it hold buffers | | 0.18 to 0.15 mW | 0.18 to 0.15 mW |
| of it clock tree | | 6.52 to 6.41 mW | 6.53 to 6.41 mW |
| of it registers | | 13.59 to 13.44 mW | 13.59 to 13.44 mW |
| of it other standard cells | | 10.46 to 10.42 mW | 10.46 to 10.42 mW |
| of it SRAMs (estimates) | | 105.17 to 105.15 mW | 105.17 to 105.15 mW |

The hold buffer bounds are not met in release 1.7 (`signoff/pending`). The clock tree of the repaired RTL's placement spreads the `clk` arrivals at FF over 54 ps, where release 1.6's spread them over 37 ps, and the route stage's hold repair puts more buffers on flop D pins (1,119 against 647) and on SI links between two leaves (1,151 against 887). The flow's hold margins (5 ps at the clock tree stage, 15 ps on global routes) are those of release 1.2 (`runs/150_ended_sort.rst`, section 5).

## Late change

The late change makes the beam energy sums saturate and reports a saturated period in the record's SAT flag (specification, section 11). Its RTL, model and bench changes are patches in `eco/` that `make` applies to a copy under `build/eco/`, so the frozen design's files stay as they are. `make eco-layout` carries it into the frozen routed database as a scripted engineering change (`flow/eco.tcl`), and its sign-off configuration is `signoff/rochlitz_ncm_eco.toml`, with the same locked limits, a `[frozen]` table that keeps outline, pins, pin order and placement, and an include that the change's cone script writes with the removed cells and the bounds on the change's size. The change uses no spare cell: the 960 spare cells keep their masters, places and FIXED status.

The equivalence checker proves the changed routed netlist equal to the patched RTL (`make eco-equiv-layout`, run 155). The table gives the change's own bounds and the figures that moved; every target of the frozen design's table holds for the changed database too (run 161).

| Figure | Limit | Measured | Run |
|---|---|---|---|
| Cells added | <= 1,263 (new cone cells and an eighth) | 1,124 (1,122 of the new cones, 2 of repair) | run 161 on run 155 |
| Cells removed | <= 957 (the old cones) | 947 | run 161 |
| Start cells moved or resized | 0 | 0 and 0 | run 161 |
| Nets rerouted | <= 3,013 | 2,493 with other wires (the stage gave 1,472 to the router) | run 161; run 155 |
| Outline, pins, pin order, placement | unchanged | 0 changes beyond the 947 removed cells | run 161 |
| Setup at SS, hold at FF | >= 0 | +24.2 ps, +4.0 ps; the new logic +39.0 ps and +35.6 ps by the flow | run 159; run 155 |
| Bench runs with saturation | all pass | 16 of 16 bench items, `test=period,saturation` among them; gate-level 24 of 24; the saturation case fails on the frozen RTL | run 161; eco/VERIFICATION.rst |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 161 |
| Line and branch coverage | >= 90% | 99.4% and 98.4% | run 161 |
| Static IR drop, power | <= 3% | VDD 1.88%, VSS 1.86%; 135.6 mW | run 161; run 159 |

## Revision 2

Revision 2 adds STATUS bit 3 REPORT_STALL (W1C, reset 0), set in every `clk` cycle in which the filter is held because the report path cannot take a record, with a set winning over a write of 1 in the same cycle, and raises ID to 0x4E434D02 (specification, section 12; interface, section 9). Its RTL, model and bench changes are patches in `eco/` that `make` applies after the late change's, to a copy under `build/metal/`. The bench case of release 1.3 (stall, read, clear, each reset alone, ID) fails on the late change's RTL and passes on revision 2. Release 1.4 adds the release case, in a bench top of its own (`eco/revision2_checks.patch`): it times the end of the backpressure to the cycle in which a clearing write lands, so that a set in that cycle must win, and fails on an RTL whose clear wins (`eco/README.rst`, sections 5.4 and 5.5).

`make metal-layout` (`flow/metal.tcl`) maps the patched netlist's difference, given as 37 gates of the spare masters in `eco/revision2_patch.v`, onto spare cells of the late change's routed database by query, each on the nearest free spare of its master, and the flag register onto spare flop `spare_42_flop0`. It reconnects their pins, gives only the touched nets to the router and holds every other net's wires in place while it routes. Before it writes the database it compares its DEF with the late change's and stops if any other net, a cell or a layer above M7 changed (`make metal-wires-bad` shows the comparison failing). Its configuration, `signoff/rochlitz_ncm_metal.toml`, has the same locked limits and a `[frozen]` table from the late change's routed database that keeps base layers, pins, pin order, outline and clock tree and holds V7, M8, V8 and M9, with goals of zero cells added, removed, moved and resized. The equivalence checker proves the routed netlist equal to the revision 2 RTL (`make metal-equiv-layout`, run 155), with the spare flop compared under the flag register's name.

| Figure | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0 and 0 | run 161 on run 155 |
| Base layers, pins, pin order, outline, clock tree, V7 to M9 | unchanged | 0 changes in each | run 161 |
| Spares used | | 37 gates and one flop of 11 clusters (24, 25, 31, 36, 37, 41, 42, 45, 74, 78, 79), 0.7 to 40.3 um from the pins they meet | run 155 (`metal_spares.txt`) |
| Nets touched, masks with changed wires | only touched nets | 76 nets (37 new, 39 with other wires) and no other; V1 to V6 and M1 to M7 | runs 155 and 161 |
| Setup at SS, hold at SS, TT and FF | >= 0 | +24.2 ps; +21.3, +10.2 and +4.3 ps; the new logic +97.6 ps and +45.9 ps by the flow | run 160; run 155 |
| Bench runs with revision 2's cases | all pass | 16 of 16 bench items, `test=registers,report_stall,stall_release` among them; gate-level 24 of 24; the cases fail on the late change's RTL, and the release case on an RTL whose clear wins | run 161; `eco/README.rst` |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 161 |
| Line and branch coverage | >= 90% | 99.4% and 98.4% | run 161 |
| Scan shift, four-state reset check, chain trace of the routed DEF | every bit; pass | 0 wrong bits in nine chains; no control output X after reset; nine chains traced | runs 155 and 161 (own checks) |
| Static IR drop, power | <= 3% | VDD 1.88%, VSS 1.86%; 135.6 mW | run 161; run 160 |

## Speed grade

The speed grade `rochlitz_ncm_fast` builds revision 2's patched RTL again on every layer with `clk` at 833 ps (specification, section 13). It keeps the frozen design's outline, pins, pin order, macro places and orientations and power grid, so the top level can place either grade in the same spot (integration notes, section 8). `make fast-layout` runs the released stage scripts with the grade's settings file (`flow/settings_fast.tcl`) and constraints under `build/fast`, and `signoff/rochlitz_ncm_fast.toml` includes only the grade's locked limits, with a `[frozen]` table that keeps pins, pin order and outline against the frozen design's routed DEF. The grade closed at synthesis (high effort), sizing and buffering in LVT at placement, and SLVT in the clock tree stage's repair, without clock skew or an RTL patch (`runs/97_speed_grade.rst`).

![Speed grade, routed, run 155](doc/images/fast_routed.png)

The table gives each target of the grade with the run that gave it. Run 155 built the grade's routed database, run 157 recorded its figures, and run 161 is its whole sign-off with the release bars (SIGNOFF PASS, 30 checks passed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 833 ps, WNS >= 0 | +29.6 ps after routing (+25.0 ps by the flow) | run 157 on run 155 |
| Hold at SS, TT and FF, both modes | >= 0 | +18.6 ps at SS, +12.5 ps at TT, +9.8 ps at FF | run 157 |
| Port budgets | the released ones in ns | met in both modes | run 157 |
| Crossing and asynchronous input bound | 0.833 ns in both modes | 0.833 ns | run 157 |
| 16-cell capture, loop, RSSI latency | < 800, <= 46, <= 7 cycles | 778, 46 and 7 cycles | run 157 |
| Outline, pins, pin order | the frozen design's | 0 changes against the frozen routed DEF | run 161 |
| Macro places and orientations | the frozen floorplan's | 14 of 14 | run 155 (floorplan check) |
| Planned size | 100,000 cells, at most 1.5 times synthesized | 93,881 cells by the size check, 104,014 placed | run 157 |
| SLVT share | <= 28% of cells | 10.2% | run 155 (own checks) |
| Port registers from the mean clock arrival | <= 30 ps at every corner | 8.6, 5.2 and 5.2 ps at SS, TT and FF (own checks); 24.5 ps at SS (sign-off) | runs 155 and 161 |
| Clock slew at TT | <= 60 ps | 41.6 ps by sign-off's clocks check (flop clock pins of both clocks, extracted parasitics, TT libraries). The own checks' 64.8 ps is the flow's figure on RC estimated from placement | run 161; run 155 (own checks) |
| Signal slew and load | 320 ps; the check's load limit | worst 243.8 ps at SS; 13.2 fF (limit 23.0) | run 161 |
| Routing, DRC (flow deck), LVS | no open, marker or short | 0 of 111,986 nets open, 0 shorts; 258 rules, no marker; 0 shorts, 0 opens | run 161 |
| Static IR drop | <= 3% per rail | VDD 2.13%, VSS 2.11% | run 161 |
| Bench runs, RTL and netlists | all pass | 16 of 16 bench items; gate-level 24 of 24 | run 161 |
| Routed netlist against revision 2's RTL | equal | proved by the equivalence checker | run 155 |
| Line and branch coverage | >= 90% | 99.4% and 98.4% | run 161 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 161 |
| Scan shift through all nine chains, four-state reset check | every bit; no control output X | 0 wrong bits, 82 spare flops included (chain 8 holds 87 flops); pass | run 155 (own checks) |
| Hold buffers (census) | <= 3,000 | 2,032, of them 1,220 on scan SI pins and 86 on SRAM pins | run 155 with run 157's power |
| Standard-cell area (census) | <= 16,870 um2 | 15,878.3 um2 | run 155 with run 157's power |
| Spare cells | 80 clusters with a `clk` flop each, two more flops on `ctrl_clk`, reach 20 um per clock | 80 clusters, `ctrl_clk` flops in clusters 45 and 79; `clk` registers within 18.31 um, `ctrl_clk` registers within 15.07 um | run 155 (floorplan check) |
| Power on the workload at TT | reported beside revision 2 | 154.1 mW (revision 2: 135.6 mW), 118.6 mW of it the SRAM estimates scaled by 1.2 / 1.0625; leakage 2.03 mW (1.96 mW) | run 157; run 160 |

The SRAM paths are timed on the kit's typical-only SRAM views with a 10% derate, so their slack is an estimate, as is all SRAM power. `make fast-check-floorplan-bad` shows the floorplan check failing on a `ctrl_clk` spare flop moved onto `clk` and on a reference floorplan with one macro mirrored.

## Compact derivative

The compact derivative `rochlitz_ncm_compact` builds revision 2's function again on every layer at the released clock of 941 ps in a 183.60 um square, for a slot beside a derivative modem's FFT (specification, section 14; integration notes, section 9). Data still enters on the west edge and leaves on the east edge, and every interface keeps its edge and its pin order along that edge. The floorplan is laid out again from the data flow: macros stack two deep against the north and south edges, facing macros share one pin channel, and the regions are derived from the unit areas at one density of at most 65%. `make compact-layout` runs the released stage scripts with the level's settings file (`flow/settings_compact.tcl`) and macro arrangement (`flow/macros_stacked.tcl`) under `build/compact`, from revision 2's 941 ps netlist, and `signoff/rochlitz_ncm_compact.toml` includes only the derivative's locked limits. The records are in `runs/102_compact_derivative.rst` and, for the repaired RTL, `runs/127_rtl_repair.rst`.

![Compact derivative, routed, run 155](doc/images/compact_routed.png)

The table gives each target of the derivative with the run that gave it. Run 155 built its routed database, run 158 recorded its figures, and run 161 is its whole sign-off with the release bars (SIGNOFF PASS, 29 checks passed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +37.4 ps after routing (+30.0 ps by the flow) | run 158 on run 155 |
| Hold at SS, TT and FF, both modes | >= 0 | +28.5 ps at SS, +20.3 ps at TT, +11.3 ps at FF | run 158 |
| Port budgets, crossing bound | the released ones; 0.941 ns | met in both modes | run 158 |
| 16-cell capture, loop, RSSI latency | < 800, <= 46, <= 7 cycles | 778, 46 and 7 cycles | run 158 |
| Outline | die 183.60 x 183.60 um (33,708 to 33,709 um2) | die 183.60 x 183.60 um (33,709 um2), core 179.28 x 179.28 um | run 158 |
| Utilization at the floorplan | about 60% | 60.30% of revision 2's netlist (`build/metal/synth/rochlitz_ncm.v`, 92,636 cells), 67.09% routed | run 155 (own checks); run 158 |
| Region densities | <= 65% in every region | 0.616 in the west band, 0.615 in the residual field and center, 0.322 in the east field, by the floorplan record; at placement 0.59, 0.56, 0.60 and 0.55 | run 155 (floorplan check) |
| Global route | no gcell over capacity | 0 over capacity (55.1% horizontal, 49.6% vertical usage) | run 155 |
| Macros, stacks, shared channels | two deep, facing macros across one channel | 14 of 14, channels of 17.56, 17.43 and 25.78 um | run 155 (floorplan check) |
| Pin sides and order | each edge and its order as in the frozen design | 82 west, 99 east, 79 north, 23 south, in the frozen floorplan's order | run 155 (floorplan check) |
| Planned size | 100,000 cells, at most 1.5 times synthesized | 92,636 synthesized, 100,128 placed | run 158 |
| SLVT share | <= 28% of cells | 5.5% | run 155 (own checks) |
| Port registers from the mean clock arrival | <= 30 ps at every corner | 8.8, 12.0 and 13.6 ps at SS, TT and FF (own checks); 18.8 ps at SS (sign-off) | runs 155 and 161 |
| Clock slew at TT | <= 60 ps | 42.9 ps by sign-off's clocks check (flop clock pins of both clocks, extracted parasitics, TT libraries). The own checks' 66.9 ps is the flow's figure on RC estimated from placement | run 161; run 155 (own checks) |
| Signal slew and load | 320 ps; the check's load limit | worst 237.1 ps at SS; 14.6 fF (limit 23.0) | run 161 |
| Routing, DRC (flow deck), LVS | no open, marker or short | 0 of 108,803 nets open, 0 shorts; 258 rules, no marker; 0 shorts, 0 opens | run 161 |
| Static IR drop | <= 3% per rail | VDD 2.26%, VSS 2.20%, fed at the 25 supply pads | run 161 |
| Bench runs, RTL and netlists | all pass | 16 of 16 bench items; gate-level 24 of 24 | run 161 |
| Routed netlist against revision 2's RTL | equal | proved by the equivalence checker | run 155 |
| Line and branch coverage | >= 90% | 99.4% and 98.4% | run 161 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 161 |
| Scan shift through all nine chains, four-state reset check | every bit; no control output X | 0 wrong bits, 69 spare flops included (chain 8 holds 87 flops); pass | run 155 (own checks) |
| Hold buffers (census) | <= 3,000 | 2,376, of them 1,440 on scan SI pins and 23 on SRAM pins | run 155 with run 158's power |
| Standard-cell area (census) | <= 16,870 um2 | 15,341.8 um2 | run 155 with run 158's power |
| Spare cells | < 1% of cell area, reach 20 um per clock (45 um in narrow SRAM pin channels) | 67 clusters, 93.5 um2 (0.63%); `clk` registers within 18.63 um of a `clk` spare flop, `ctrl_clk` registers within 14.36 um; 42.55 um in narrow channels | run 155 (floorplan check) |
| Power on the workload at TT | at most revision 2's power | 135.82 mW, not met (revision 2: 135.58 mW), 105.17 mW of it the SRAM estimates; clock tree 6.27 mW (6.41 mW); leakage 1.97 mW (1.96 mW) | run 158; run 160 |
| Wire length | beside revision 2's | 719,226 um (revision 2: 721,421 um) | run 158; run 160 |

The SRAM paths are timed on the kit's typical-only SRAM views, so their slack is an estimate, as is all SRAM power. `make compact-check-floorplan-bad` shows the floorplan check failing on a bank moved off its stack and on two west pins swapped.

## Releases

| Release | Commit | Databases judged | Verdicts |
|---|---|---|---|
| 1.0 | 15427c1 | runs 38 and 44 | SIGNOFF PASS with the release bars for both (runs 43 and 48) |
| 1.1 | 09ab211 | run 57, rebuilt by run 61 | SIGNOFF PASS for both (runs 58 and 59), and with the release bars from a clean clone (run 61) |
| 1.2 | ebfe768 | run 68, rebuilt by runs 73 and 90 | SIGNOFF PASS for both (runs 70 and 71), and with the release bars from a clean clone (run 73) |
| 1.3 | 25219b4 | run 81, rebuilt by runs 85, 88 and 91 | SIGNOFF PASS for all three (runs 82, 83 and 86), and with the release bars from a clean clone (run 91) |
| 1.4 | 9512656 | runs 81 (frozen design, late change), 96 (revision 2) and 97 (speed grade), rebuilt by run 100 | SIGNOFF PASS for the speed grade (run 99), and for all four with the release bars from a clean clone (run 100) |
| 1.5 | 0249814 | runs 81, 96, 97 and 121 (compact derivative), rebuilt by run 123 | SIGNOFF PASS for revision 2 (run 102) and the compact derivative (run 122), and for all five with the release bars from a clean clone (run 123) |
| 1.6 | aaa23c1 | runs 128 (frozen design, late change, revision 2, rebuilt by run 140), 142 (speed grade) and 144 (compact derivative) | SIGNOFF PASS with the release bars for the frozen design, the late change and revision 2 from a clean clone of 5f95685 (run 140), for the speed grade and the derivative on aaa23c1 (runs 146 and 147), and function checks of the first three on aaa23c1 (run 148) |
| 1.7 | acd24db | run 155, rebuilt by run 161 | SIGNOFF PASS with the release bars for all five in one run from a clean clone (run 161) |

Release 1.7 differs from 1.6 in the following. Constraints and locked limits are unchanged, and every database is new.

- RTL: the scheduler's stale rule acts only for a live sort, so a sort ended by an abort or by a new start on its half, while it waits for its order read, marks no entry stale for the next capture on that half (`runs/150_ended_sort.rst`, section 1).
- Bench: a commit that lands in that window, placed in the `test=full_list` run's headers in mid-capture, with a `# place set` line that the model reads. No capture was added.
- Flow: the route stage reads the constraints again once the wires are estimated and after extraction, and the finish, late change and revision 2 stages after extraction, so the port reference register is the one that sign-off picks. A spare cluster joins a fence's group only when it lies wholly inside the fence.
- Records: every level's row of `runs/signoff.csv` is renewed on the release databases, the census files of release 1.7 are in `runs/census/`, and `signoff/pending` lists the frozen design's hold buffer census and the derivative's power.

Release 1.6 differs from 1.5 in the following. Constraints and locked limits are unchanged, and every database is new.

- RTL: the sorter stops the read of a capture aborted right after its start; the filter valid flag is set with the state write; a cell-list commit drops the results of its entry at every stage up to the filter's state write; a capture without cells frees its half once it is next in line; the filter takes FILTER_K at intake; LAST_CAPTURE_CYCLES saturates (`runs/127_rtl_repair.rst`, section 1). The revision 2 RTL patch is refreshed for the new filter lines.
- Bench: a case for each fault, as a segment after a core reset in the runs `test=framing`, `test=full_list`, `test=registers`, `test=cell_list` and `test=cancel` (the sign-off allows twelve runs); the model frees an empty capture's half at hand-over, knows saturated cycle counts and takes a stated order for a race with a period end. Revision 2's case budget is 340 captures.
- Spare cells: the two `ctrl_clk` spare flops go to the clusters, of the eight nearest the `ctrl_clk` registers, that leave the farthest of those registers closest.
- Clock tree: an SRAM clock buffer is never fed from the clock port's net or the root buffer's net. The speed grade repairs the slew of its scan enable tree at the route stage, as the derivative does.
- Documents: the interface, specification, unit and integration documents give the repaired behaviour and the rules and figures that were missing or wrong (cell-set read, `re_ready` stalls, reset width, register bits, chain lengths and spare clusters by level).
- Records: every level's row of `runs/signoff.csv` is renewed, the census files of release 1.6 are in `runs/census/`, and `signoff/pending` is empty: the frozen design's SI hold buffers are within their bound.

Release 1.5 differs from 1.4 in the following. RTL, testbench, constraints and locked limits of the released levels are unchanged, and so are their databases (run 105).

- Compact derivative: revision 2's function at 941 ps in a 183.60 um square as a fifth level, with its locked limits, settings file, stacked macro arrangement, make targets (`compact-layout`, `compact-equiv-layout`, `compact-own-checks`, `compact-check-floorplan`, `compact-views`), sign-off configuration, specification section 14, integration notes section 9 and review rows D1 to D3.
- Floorplan: the settings name the macro arrangement's script (columns for the released levels, two-deep stacks for the derivative), and the floorplan record counts the residual field's middle band tracks against the nets across it.
- Clock tree: an optional bound on how early a moved gate's branch may arrive, and a second choice of the SRAM feeds after the gate moves with each SRAM buffer's measured delay (review rows L2 and L4); the derivative uses both, the released levels neither.
- Route: an optional repair of the scan enable tree's slew with its case analysis taken off, which the derivative uses.
- Floorplan check: stacking, shared pin channels and pin order along each edge against a reference DEF, by level, with bad inputs; pin channels through the gaps of stacks, and the west pin band from the west half's macros.
- Own checks: the clock report leaves the SRAMs out of its sinks (they were counted before), the target table takes the outline's utilization by level and names the netlist it counts, and its clock slew row is named the flow's figure on estimated RC.
- Records: revision 2's row of `runs/signoff.csv` comes from its shipping database (run 102); the speed grade's review rows are G1 to G3.
- `make signoff` builds and signs off five levels; CI runs the derivative up to its clock trees, the early sign-off of its placed layout, and its floorplan check with the bad inputs.

Release 1.4 differs from 1.3 in the following. RTL, testbench and locked limits of the frozen design and the late change are unchanged, their constraints are unchanged in effect, and so are their databases.

- Speed grade: revision 2's function at 833 ps as a fourth level, with its locked limits, constraints by mode, settings file, make targets (`fast-layout`, `fast-equiv-layout`, `fast-own-checks`, `fast-check-floorplan`, `fast-views`), sign-off configuration, specification section 13 and review rows G1 to G3.
- Synthesis of the speed grade at high effort, and an optional setup repair in LVT at placement, used by the grade alone.
- Spare cells: a level can put every cluster's flop on one clock and give the clusters nearest the `ctrl_clk` registers a second flop on `ctrl_clk`, which the speed grade does.
- Floorplan check: buffers and inverters are known by their pins, which mends the chain trace on routed layouts (a clock inverter that repair had put on chain 3 stopped it after 738 flops); `make check-chains-routed` traces the chains of each level's routed DEF in `make signoff`, with a bad input; new rules for macros and outline against a reference floorplan and for the spare flops' clocks, with bad inputs.
- Revision 2: the stage holds every untouched net's wires through its route and stops if any of them changed (run 96), and the bench has the release case for the same-cycle rule.
- Constraints: the crossing bound is set by the mode file, 941 ps for the released modes as before.
- `make signoff` builds and signs off four levels and traces the chains on each; CI synthesizes the speed grade and runs the early sign-off of its netlist.

Release 1.3 differs from 1.2 in the following. RTL, constraints, testbench, outline, pins, pin order, macros, power grid and locked limits of the frozen design are unchanged.

- Spare cells: 80 clusters in the base layers (section above), with the floorplan check's spare rules and a bad input for them.
- Clock tree: a clock gate whose registers take the clock more than 8 ps after the free registers' mean at FF is fed from one level higher up the tree, in two rounds after the SRAM clock buffers (runs 78 to 81).
- Late change: the same scripted stage on the new frozen layout, sharing its route of the touched nets with revision 2's stage.
- Revision 2: RTL, model and bench patches, the metal-only stage, its configuration and its equivalence job, scan shift and four-state reset check on its netlist, and three levels in `make signoff`.
- CI: the layout missing a spare cluster, revision 2's bench and synthesis, and the early sign-off of revision 2's netlist.

Figures moved (frozen design): setup at SS from +43.9 to +40.1 ps, hold at FF from +5.7 to +1.0 ps, cells from 99,377 to 100,671, power from 135.6 to 136.4 mW, port skew at SS from 18.4 to 25.8 ps (sign-off), SLVT share from 4.8% to 7.8%; every target still holds.

Release 1.2 differs from 1.1 in the following. RTL, constraints, testbench, outline, pins, macros, power grid and locked limits are unchanged.

- Scan: the chains are stitched in the clock tree stage, leaf by leaf and in placement order, instead of by location after global placement (runs 64 and 65). The floorplan check reads the chains there, and `make equiv-cts` checks the clock tree stage's netlist, the first with the chains, in place of the placed one.
- Clock tree: each SRAM's own clock buffer is fed from the tree net that brings its clock pin about 40 ps ahead of its nearest leaf at FF (runs 65 and 66), where it had taken the clock 38 to 54 ps after its flops.
- `make hold-census` counts the hold buffers by what they serve, with the standard-cell area and the workload power split; its figures for both releases are in `runs/census/`.

Figures moved: setup at SS from +26.1 to +43.9 ps and hold at FF from +6.8 to +5.7 ps (frozen design), cells from 114,433 to 99,377, power from 136.3 to 135.6 mW, port skew at SS from 17.9 to 18.4 ps, SLVT share from 1.7% to 4.8%; every target still holds.

Release 1.1 differs from 1.0 in the following.

- RTL: the reduction's per-bin registers are packed over their four estimates, and its bank selects are numbered from 0, so that the rtl check pairs every register with the netlist's (runs 41, 55). No function changes: the equivalence checker proves each new netlist equal to its RTL, and every bench run passes. The `[[retimed]]` entry is gone from both configurations.
- Layout: placement density 0.65 again and no spreading rounds around congested edges, judged at global route in runs 51 and 52; the route stage stops at any overflow of its first route and writes the gcell usage of its last global route, drawn as a congestion map.
- Late change: the cone script writes the `[frozen]` exceptions and the bounds on cells added, cells removed and nets rerouted into an include of the change's configuration, for whichever frozen layout it starts from.
- Bench of the change: the saturation case opens with a period in which S saturates alone, which catches S left out of the SSS-energy sticky bit (`eco/VERIFICATION.rst`).
- Power grid: the grid figure of the settings and the pad currents of the integration guide come from run 58 (`make pad-currents`), not from an uncommitted study.
- `make signoff SIGNOFF_ARGS=--release` applies the release bars.

Figures moved with the new netlist and placement: setup at SS from +36.1 to +26.1 ps and hold at FF from +11.2 to +6.8 ps (frozen design), power from 136.7 to 136.3 mW, wire length from 733 to 710 mm; every target still holds.

## Closed and open

Closed: the five databases pass every check of the sign-off command with the release bars in one run from a clean clone of the release commit (run 161), and their recorded figures come from the same databases (runs 156 to 160). The project's own checks (scan shift through all nine chains, the four-state reset check of the netlist, the targets table, the chain trace of the routed DEF) pass on each level, the equivalence checker proves each routed netlist equal to its RTL, and the bench has no listed miss. Closed in this release: the stale marking of an ended sort, with its bench case.

Open, each written down where it belongs:

- The frozen design's and the late change's hold buffers exceed their census bounds (2,782 against 2,465, and 1,550 on SI pins against 1,424), and the compact derivative's workload power exceeds revision 2's (135.82 against 135.58 mW). Both stand in `signoff/pending` with what was found of their causes (`runs/150_ended_sort.rst`, section 5).
- The case budget of the late change's tree (320 captures, set by a locked patch) is full, and the frozen design's holds 119 of its 120, so the pending period end of a capture without cells and a commit against a capture without EOP have no fault case (`doc/verification.rst`). The set-read commit case adds no capture, and its landing window is one cycle wide at both clock periods.
- The frozen design's port registers lie 24.9 ps from the mean clock arrival at SS by the own checks, within the 30 ps bound but 16.7 ps further than in release 1.6.
- The released levels' clock gate feed rule has no bound on the early side and does not choose the SRAM feeds again (design review, rows L2 and L4). The compact derivative uses both rules.
- The released levels have one spare flop on `ctrl_clk` (cluster 45), where the speed grade and the compact derivative have two.
- The rtl check leaves 3,711 registers' next states, all arithmetic, to its random runs (`runs/51_release_1_1.rst`, section 1); the equivalence checker proves them as part of the whole netlist.
- Four hand faults of the late change can change no record for any input, so no bench catches them (`eco/VERIFICATION.rst`).
- The hand-off views hold one SPEF for all three corners, since the kit gives one set of extraction rules.
- SRAM timing rests on typical-only views, SRAM power is the specification's estimate, and the SRAMs are black boxes to DRC and LVS.
- The speed grade's and the derivative's layouts are not built through routing in CI, and the bad inputs of the grade's floorplan check, the routed chain trace and revision 2's wire comparison run outside CI.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | Patches of the late change and of revision 2 to the RTL, model and bench, revision 2's gate netlist, and their make targets |
| `macros/` | Behavioural models of the five SRAM macro types |
| `tb/` | Self-checking testbench |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated bench cases and the floorplan check's bad inputs |
| `flow/` | Constraints by mode, settings by level, floorplan, power grid, spare cells, scan, placement, clock tree, routing, late change, revision 2 and speed grade scripts |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, unit interfaces, verification plan and design review |
| `runs/` | Run table and records |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts platform files at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3, the machine's sign-off command `signoff`, and the four tools named in `tools/README.rst`. `build/` holds every result and is never committed. It may be a link to a folder elsewhere.

The test command, which CI runs, is:

    bash .ci/run

It runs the reference model's tests, the sign-off lock, design, bench, mutant and coverage checks, the flow through the clock tree stage, the constraint checks before routing and on bad constraints, the equivalence of the clock tree stage's netlist with the RTL, the early sign-off of the placed layout, the floorplan, spare cell and scan chain check with its two bad inputs (a bad floorplan and a layout missing a spare cluster), revision 2's bench runs and synthesis with the early sign-off of its netlist, the speed grade's synthesis with the early sign-off of its netlist, the compact derivative up to its clock trees with the early sign-off of its placed layout and its floorplan check on two bad inputs (a bank off its stack and two west pins swapped), and the hold buffer census on bad inputs. The late change has no early run in CI, since its include is written from the routed frozen layout, which CI does not build. `make` rebuilds every result from the committed files. `make signoff` builds the frozen layout, the late change, revision 2, the speed grade and the compact derivative and runs the whole sign-off command, the project's own checks and the chain trace of the routed DEF on each, one after the other; `make signoff SIGNOFF_ARGS=--release` applies the release bars. `make views`, `make eco-views`, `make metal-views`, `make fast-views` and `make compact-views` write the hand-off views of each database (`doc/integration.rst`). `make fast-doc-images` and `make compact-doc-images` draw the speed grade's and the compact derivative's pictures. `make doc-images` writes the pictures of this page from the frozen layout's placed and routed databases and its last global route, with ImageMagick's `convert`. `make pad-currents` gives the current of each supply pad from the last whole sign-off run's drop solution, and `make hold-census` the hold buffer census of the frozen layout from the same run.

The design is signed off only when `signoff run` ends with SIGNOFF PASS on `signoff/rochlitz_ncm.toml`, `signoff/rochlitz_ncm_eco.toml`, `signoff/rochlitz_ncm_metal.toml`, `signoff/rochlitz_ncm_fast.toml` and `signoff/rochlitz_ncm_compact.toml`. The sign-off command is a tool the project needs, not a part of it, and `tools/README.rst` names the tools that run each step.
