# Rochlitz-NCM

Rochlitz-NCM is the neighbor-cell SSB measurement engine of a handset modem. It stores the SSS and PBCH-DMRS resource elements of a capture for two receive antennas in eight residual banks, correlates every listed cell of the carrier against SSS and Gold references generated on the fly, strongest first, cancels each detected cell from the residual before the next one is correlated, and filters RSRP, RSRQ, RSSI and SINR per cell and beam into two-beat report records. It is one flat ASAP7 block, `rochlitz_ncm`, with 14 SRAM macros, clocked at 1.0625 GHz (941 ps), with a 250 MHz register port. Five routed databases are delivered: the frozen design, the late change (saturating beam energies), revision 2 (a report-stall flag and ID 0x4E434D02), which is made in the metal layers alone on spare cells of the late change's layout, the speed grade, a layout of its own of revision 2's function at 1.2 GHz (833 ps) in the frozen design's outline, pins and power grid, and the compact derivative, a layout of its own of revision 2's function at 941 ps in a 183.60 um square.

![Routed layout, run 128](doc/images/routed.png)

The picture shows the routed frozen design of run 128 (`make doc-images`): residual banks in four columns on the north and south edges of the west half, the scheduler's fence around the cell list at the bottom of the center, the SSS and DMRS energy SRAMs on the north and south edges beside the accumulator channel, the I+N SRAM on the north edge east of that channel, the filter-state SRAM in the north-east corner, and the report queue on the south edge beside the report and RSSI pins. The 80 spare cell clusters are the short light green bars spread over the standard-cell area. The placed design of the same run is in `doc/images/placed.png`, and the gcell usage of its last global route in `doc/images/congestion.png` (blue empty, green about 70%, yellow 85%, red full; no gcell over capacity).

## Targets and results

Release 1.6 is commit aaa23c1. It repairs six faults of the RTL in the scheduler, the accumulator and the filter (specification, sections 2.4, 4.1, 5.2, 5.4 and 6.2; interface, section 5.2), adds a bench case for each as a segment of an existing run, and lays every level out again from the repaired RTL with the released scripts: the frozen design by the whole flow, the late change and revision 2 by their scripted change and metal-only stages on the new frozen database, and the speed grade and the compact derivative by the whole flow with their own settings. Every script and patch of `eco/` is still part of the build. The runs are described in `runs/127_rtl_repair.rst`. Run 140 rebuilt all five databases from a clean clone of 5f95685 with `make signoff SIGNOFF_ARGS=--release`, beside the locked files and with an empty HOME. It gave SIGNOFF PASS with the release bars for `rochlitz_ncm` (29 checks passed), `rochlitz_ncm_eco` (30) and `rochlitz_ncm_metal` (30), each with the record 18 of 18, and the own checks and chain traces passed on the three. It failed the speed grade on a bench race case timed for 941 ps and on the slew of its scan enable tree, and was stopped before the derivative. The next commits time the race case for both clock periods, repair the grade's scan enable slew at the route stage, and keep the SRAM clock buffers off the clock root, which the derivative's sign-off (run 143) and census had shown. On aaa23c1 the speed grade (run 146, 30 checks) and the compact derivative (run 147, 29 checks) pass their whole sign-off with the release bars and the record, and the frozen design, the late change and revision 2, whose databases those commits leave byte for byte as run 140 built them, pass the lock, design, bench, coverage, mutant and gate-level checks on the final cases (run 148). The rows of `runs/signoff.csv` come from run 132 (the frozen design's whole sign-off) and runs 134 to 137 (the checks that give the recorded figures on the other levels) and run 145 (the derivative's new database), each with `--record`. The tables below give the frozen design's targets; the late change, revision 2, the speed grade and the derivative have sections of their own.

**All five databases are signed off with the release bars**: the frozen design, the late change and revision 2 in run 140 on 5f95685, whose databases aaa23c1 keeps (run 148 repeats their function checks), and the speed grade and the derivative in runs 146 and 147 on aaa23c1. CI from a fresh clone of aaa23c1 with an empty HOME passes 21 of 21 steps in 18 minutes (run 149).

The table gives each target of the specification with the measured figure on the frozen database and the run that gave it. Runs are described in `runs/`, those of release 1.6 in `runs/127_rtl_repair.rst`. Run 128 is the routed database, which run 140 rebuilt byte for byte.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +35.4 ps after routing (+31.0 ps by the flow) | run 132 on run 128 |
| Hold at SS, TT and FF | >= 0 | +16.0 ps at SS, +8.0 ps at TT, +4.4 ps at FF | run 132 |
| 16-cell capture, sustained workload | < 800 cycles | 778 cycles | run 132 |
| Cancellation loop, first read to first read | <= 46 cycles | 46 cycles | run 132 |
| RSSI latency | <= 7 cycles | 7 cycles | run 132 |
| Planned size | 50,000 cells (estimate) | 92,786 cells before scan, 100,731 routed | run 132 |
| Utilization at the floorplan | 54% | 54.31% of the synthesized netlist (60.63% routed) | run 128 (own checks) |
| Spare cells | about 80 clusters, < 1% of cell area, reach 20 um (45 um in narrow pin channels) | 80 clusters, 110.8 um2 (0.75%), worst reach 18.36 um and 41.34 um | floorplan check on run 128 |
| Outline | die 273.78 x 136.89 um | die 273.78 x 136.89 um (37,478 um2), core 269.46 x 132.57 um | run 132 (goals) |
| SLVT share | <= 28% of cells | 3.1% | run 128 (own checks) |
| Port registers from the mean clock arrival | <= 30 ps | 8.2 ps at SS, 7.3 ps at FF (own checks); 21.8 ps at SS (sign-off) | runs 128 and 132 |
| Clock slew at TT | <= 60 ps | 35.0 ps by sign-off's clocks check (flop clock pins of both clocks, extracted parasitics, TT libraries). The own checks' 49.4 ps is the flow's figure on RC estimated from placement | run 132; run 128 (own checks) |
| Signal slew and load | 320 ps; the check's load limit | worst 305.7 ps at SS; 14.9 fF at FF (limit 23.0) | run 132 |
| Routing | no open, marker or short | 0 of 109,449 nets open, 0 markers, 0 shorts | run 132 |
| DRC (flow deck) and LVS | no marker; no short or open | 258 rules, no marker; 0 shorts, 0 opens | run 132 |
| Static IR drop | <= 3% per rail | VDD 1.89%, VSS 1.86%, fed at the 28 supply pads | run 132 |
| Power on the workload | (reported) | 135.9 mW at TT, 105.2 mW of it the SRAM estimates | run 132 |
| Bench runs, RTL and both netlists | all pass | 16 of 16 bench items (twelve runs, the fault cases among them); gate-level 24 of 24 | run 140 |
| Final netlist against the RTL | equal | equivalence checker: synthesized netlist and clock tree stage's netlist proved; sign-off equiv: final equal to synthesized; rtl: every register paired, 0 differences, 3,680 of 55,648 points on random runs | runs 128 and 132 |
| Line and branch coverage | >= 90% | 99.4% and 98.2% | run 140 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 140 |
| Scan shift through all nine chains | every bit | 0 wrong bits, spare flops included | run 128 (own checks) |

The rtl check pairs registers by name. The 3,680 points that rest on its random runs are squares, products and the adder trees behind them, grouped with their reasons in `runs/51_release_1_1.rst`, section 1.

## Spare cells

The frozen layout carries 80 clusters of spare cells (specification, section 8.4), inserted after global placement on a staggered 18 um grid and fixed. Each holds the eleven cells and the tie-low cell of the specification's table, all LVT. The spare flops are on `clk` leaves and scan chains with D tied low, so the chains hold 2,237 or 2,238 flops on `clk` and 85 on `ctrl_clk`. The floorplan check measures every standard cell within 18.36 um (x plus y) of a cluster, and within 41.34 um in the six SRAM pin channel sides too narrow for one (run 128, on the clock tree stage's DEF). The spares take 110.8 um2, 0.75% of the 14,838.8 um2 of standard cells without them, and utilization at the floorplan stays the netlist's 54.31%. `make check-floorplan-spare-bad` shows the check failing on the layout without the cluster whose loss leaves most cells beyond reach.

## Hold buffers, area and power

`make hold-census` counts the hold buffers by what they serve, the standard-cell area and the workload power split from a routed netlist and the power table of the sign-off run on it. The bounds below were set against release 1.2 (run 68's databases). Release 1.3's figures are on run 81's databases with the power of runs 82 (frozen design) and 88 (late change), release 1.6's on run 128's with the power of runs 132 and 134. The census files are in `runs/census/`.

| Figure | Bound | Frozen design, 1.3 to 1.6 | Late change, 1.3 to 1.6 |
|---|---|---|---|
| Hold buffers serving scan SI pins | at most 10% above 1.2 (1,424) | 1,430 to 1,271 | 1,430 to 1,271 |
| Hold buffers in all | at most 10% above 1.2 (2,465) | 2,430 to 2,050 | 2,400 to 2,050 |
| Standard-cell area | at most 1.2's plus spares plus 1% (15,468.8 um2) | 15,317.2 to 15,414.3 um2 | 15,336.8 to 15,437.8 um2 |
| Workload power, sign-off at TT | given | 136.37 to 135.91 mW | 136.37 to 135.92 mW |
| of it hold buffers | | 0.20 to 0.18 mW | 0.20 to 0.18 mW |
| of it clock tree | | 6.85 to 6.52 mW | 6.85 to 6.53 mW |
| of it registers | | 13.54 to 13.59 mW | 13.54 to 13.59 mW |
| of it other standard cells | | 10.62 to 10.46 mW | 10.62 to 10.46 mW |
| of it SRAMs (estimates) | | 105.16 to 105.17 mW | 105.16 to 105.17 mW |

Release 1.3 left the SI count 6 over its bound after three clock tree attempts (runs 79 to 81, `runs/77_release_1_3.rst`, section 2). The layout of the repaired RTL, with the same scripts and settings, meets every bound: the SI links with a hold buffer between two leaves fell from 822 to 781 and inside a leaf from 390 to 368. The flow's hold margins (5 ps at the clock tree stage, 15 ps on global routes) are those of release 1.2.

## Late change

The late change makes the beam energy sums saturate and reports a saturated period in the record's SAT flag (specification, section 11). Its RTL, model and bench changes are patches in `eco/` that `make` applies to a copy under `build/eco/`, so the frozen design's files stay as they are. `make eco-layout` carries it into the frozen routed database as a scripted engineering change (`flow/eco.tcl`), and its sign-off configuration is `signoff/rochlitz_ncm_eco.toml`, with the same locked limits, a `[frozen]` table that keeps outline, pins, pin order and placement, and an include that the change's cone script writes with the removed cells and the bounds on the change's size. The change uses no spare cell: the 960 spare cells keep their masters, places and FIXED status.

The equivalence checker proves the changed routed netlist equal to the patched RTL (`make eco-equiv-layout`, run 128). The table gives the change's own bounds and the figures that moved; every target of the frozen design's table holds for the changed database too (run 140).

| Figure | Limit | Measured | Run |
|---|---|---|---|
| Cells added | <= 1,309 (new cone cells and an eighth) | 1,166 (1,163 of the new cones, 3 of repair) | run 140 on run 128 |
| Cells removed | <= 929 (the old cones) | 917 | run 140 |
| Start cells moved or resized | 0 | 0 and 0 | run 140 |
| Nets rerouted | <= 3,019 | 2,494 with other wires (the stage gave 1,507 to the router) | run 140; run 128 |
| Outline, pins, pin order, placement | unchanged | 0 changes beyond the 917 removed cells | run 140 |
| Setup at SS, hold at FF | >= 0 | +35.4 ps, +4.4 ps; the new logic +62.8 ps and +37.2 ps by the flow | run 140; run 128 |
| Bench runs with saturation | all pass | 16 of 16 bench items, `test=period,saturation` among them; gate-level 24 of 24; the saturation case fails on the frozen RTL | run 140; eco/VERIFICATION.rst |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 140 |
| Line and branch coverage | >= 90% | 99.4% and 98.4% | run 140 |
| Static IR drop, power | <= 3% | VDD 1.89%, VSS 1.86%; 135.9 mW | run 140 |

## Revision 2

Revision 2 adds STATUS bit 3 REPORT_STALL (W1C, reset 0), set in every `clk` cycle in which the filter is held because the report path cannot take a record, with a set winning over a write of 1 in the same cycle, and raises ID to 0x4E434D02 (specification, section 12; interface, section 9). Its RTL, model and bench changes are patches in `eco/` that `make` applies after the late change's, to a copy under `build/metal/`. The bench case of release 1.3 (stall, read, clear, each reset alone, ID) fails on the late change's RTL and passes on revision 2. Release 1.4 adds the release case, in a bench top of its own (`eco/revision2_checks.patch`): it times the end of the backpressure to the cycle in which a clearing write lands, so that a set in that cycle must win, and fails on an RTL whose clear wins (`eco/README.rst`, sections 5.4 and 5.5).

`make metal-layout` (`flow/metal.tcl`) maps the patched netlist's difference, given as 37 gates of the spare masters in `eco/revision2_patch.v`, onto spare cells of the late change's routed database by query, each on the nearest free spare of its master, and the flag register onto spare flop `spare_42_flop0`. It reconnects their pins, gives only the touched nets to the router and holds every other net's wires in place while it routes. Before it writes the database it compares its DEF with the late change's and stops if any other net, a cell or a layer above M7 changed (`make metal-wires-bad` shows the comparison failing). Its configuration, `signoff/rochlitz_ncm_metal.toml`, has the same locked limits and a `[frozen]` table from the late change's routed database that keeps base layers, pins, pin order, outline and clock tree and holds V7, M8, V8 and M9, with goals of zero cells added, removed, moved and resized. The equivalence checker proves the routed netlist equal to the revision 2 RTL (`make metal-equiv-layout`, run 128), with the spare flop compared under the flag register's name.

| Figure | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0 and 0 | run 140 on run 128 |
| Base layers, pins, pin order, outline, clock tree, V7 to M9 | unchanged | 0 changes in each | run 140 |
| Spares used | | 37 gates and one flop of 10 clusters (42, 78, 41, 36, 79, 25, 45, 37, 17, 24), 2.3 to 42.4 um from the pins they meet | run 128 (`metal_spares.txt`) |
| Nets touched, masks with changed wires | only touched nets | 75 nets and no other; V1 to V6 and M1 to M7 | runs 128 and 140 |
| Setup at SS, hold at SS, TT and FF | >= 0 | +35.4 ps; +15.6, +7.6 and +4.3 ps; the new logic +64.2 ps and +45.3 ps by the flow | run 140; run 128 |
| Bench runs with revision 2's cases | all pass | 16 of 16 bench items, `test=registers,report_stall,stall_release` among them; gate-level 24 of 24; the cases fail on the late change's RTL, and the release case on an RTL whose clear wins | run 140; `eco/README.rst` |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 140 |
| Line and branch coverage | >= 90% | 99.4% and 98.4% | run 140 |
| Scan shift, four-state reset check, chain trace of the routed DEF | every bit; pass | 0 wrong bits in nine chains; no control output X after reset; nine chains traced | run 140 (own checks) |
| Static IR drop, power | <= 3% | VDD 1.89%, VSS 1.86%; 135.9 mW | run 140 |

## Speed grade

The speed grade `rochlitz_ncm_fast` builds revision 2's patched RTL again on every layer with `clk` at 833 ps (specification, section 13). It keeps the frozen design's outline, pins, pin order, macro places and orientations and power grid, so the top level can place either grade in the same spot (integration notes, section 8). `make fast-layout` runs the released stage scripts with the grade's settings file (`flow/settings_fast.tcl`) and constraints under `build/fast`, and `signoff/rochlitz_ncm_fast.toml` includes only the grade's locked limits, with a `[frozen]` table that keeps pins, pin order and outline against the frozen design's routed DEF. The grade closed at synthesis (high effort), sizing and buffering in LVT at placement, and SLVT in the clock tree stage's repair, without clock skew or an RTL patch (`runs/97_speed_grade.rst`).

![Speed grade, routed, run 142](doc/images/fast_routed.png)

The table gives each target of the grade with the run that gave it. Run 142 is the grade's routed database (the repaired RTL, with the scan enable tree's slew repaired at the route stage), and run 146 its whole sign-off with the release bars (SIGNOFF PASS, 30 checks passed). Its row of `runs/signoff.csv` comes from run 137 on the database of run 129, which differs by 22 cells on the scan enable tree; run 146's record check found every figure within 2% of it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 833 ps, WNS >= 0 | +23.1 ps after routing (+18.8 ps by the flow) | run 146 on run 142 |
| Hold at SS, TT and FF, both modes | >= 0 | +24.6 ps at SS, +8.8 ps at TT, +2.7 ps at FF (the flow reads -1.5 ps at FF on an SI pin) | run 146 |
| Port budgets | the released ones in ns | met in both modes | run 146 |
| Crossing and asynchronous input bound | 0.833 ns in both modes | 0.833 ns | run 146 |
| 16-cell capture, loop, RSSI latency | < 800, <= 46, <= 7 cycles | 778, 46 and 7 cycles | run 146 |
| Outline, pins, pin order | the frozen design's | 0 changes against the frozen routed DEF | run 146 |
| Macro places and orientations | the frozen floorplan's | 14 of 14 | run 142 (floorplan check) |
| Planned size | 100,000 cells, at most 1.5 times synthesized | 93,487 cells by the size check, 102,336 placed | run 146 |
| SLVT share | <= 28% of cells | 10.7% | run 142 (own checks) |
| Port registers from the mean clock arrival | <= 30 ps at every corner | 7.3, 6.6 and 7.0 ps at SS, TT and FF (own checks); 21.9 ps at SS (sign-off) | runs 142 and 146 |
| Clock slew at TT | <= 60 ps | 35.0 ps by sign-off's clocks check (17,991 flop clock pins of both clocks, extracted parasitics, TT libraries). The own checks' 49.9 ps is the flow's figure on RC estimated from placement | run 146; run 142 (own checks) |
| Signal slew and load | 320 ps; the check's load limit | worst 237.6 ps at SS; 11.2 fF (limit 23.0) | run 146 |
| Routing, DRC (flow deck), LVS | no open, marker or short | 0 of 110,697 nets open, 0 shorts; 258 rules, no marker; 0 shorts, 0 opens | run 146 |
| Static IR drop | <= 3% per rail | VDD 2.13%, VSS 2.11% | run 146 |
| Bench runs, RTL and netlists | all pass | 16 of 16 bench items; gate-level 24 of 24 | run 146 |
| Routed netlist against revision 2's RTL | equal | proved by the equivalence checker | run 142 |
| Line and branch coverage | >= 90% | 99.4% and 98.4% | run 146 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 146 |
| Scan shift through all nine chains, four-state reset check | every bit; no control output X | 0 wrong bits, 82 spare flops included (chain 8 holds 87 flops); pass | run 142 (own checks) |
| Hold buffers (census) | <= 3,000 | 2,138, of them 1,434 on scan SI pins and 78 on SRAM pins | run 142 with run 146's power |
| Standard-cell area (census) | <= 16,870 um2 | 15,635.0 um2 | run 142 with run 146's power |
| Spare cells | 80 clusters with a `clk` flop each, two more flops on `ctrl_clk`, reach 20 um per clock | 80 clusters, `ctrl_clk` flops in clusters 45 and 79; `clk` registers within 18.31 um, `ctrl_clk` registers within 14.80 um | run 142 (floorplan check) |
| Power on the workload at TT | reported beside revision 2 | 155.1 mW (revision 2: 135.9 mW), 118.6 mW of it the SRAM estimates scaled by 1.2 / 1.0625; leakage 2.04 mW (1.96 mW) | run 146; run 140 |

The SRAM paths are timed on the kit's typical-only SRAM views with a 10% derate, so their slack is an estimate, as is all SRAM power. `make fast-check-floorplan-bad` shows the floorplan check failing on a `ctrl_clk` spare flop moved onto `clk` and on a reference floorplan with one macro mirrored.

## Compact derivative

The compact derivative `rochlitz_ncm_compact` builds revision 2's function again on every layer at the released clock of 941 ps in a 183.60 um square, for a slot beside a derivative modem's FFT (specification, section 14; integration notes, section 9). Data still enters on the west edge and leaves on the east edge, and every interface keeps its edge and its pin order along that edge. The floorplan is laid out again from the data flow: macros stack two deep against the north and south edges, facing macros share one pin channel, and the regions are derived from the unit areas at one density of at most 65%. `make compact-layout` runs the released stage scripts with the level's settings file (`flow/settings_compact.tcl`) and macro arrangement (`flow/macros_stacked.tcl`) under `build/compact`, from revision 2's 941 ps netlist, and `signoff/rochlitz_ncm_compact.toml` includes only the derivative's locked limits. The records are in `runs/102_compact_derivative.rst` and, for the repaired RTL, `runs/127_rtl_repair.rst`.

![Compact derivative, routed, run 144](doc/images/compact_routed.png)

The table gives each target of the derivative with the run that gave it. Run 144 is its routed database, run 145 renewed its recorded figures with `--record`, and run 147 is its whole sign-off with the release bars (SIGNOFF PASS, 29 checks passed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +33.6 ps after routing (+25.7 ps by the flow) | run 147 on run 144 |
| Hold at SS, TT and FF, both modes | >= 0 | +16.0 ps at SS, +8.3 ps at TT, +4.5 ps at FF | run 147 |
| Port budgets, crossing bound | the released ones; 0.941 ns | met in both modes | run 147 |
| 16-cell capture, loop, RSSI latency | < 800, <= 46, <= 7 cycles | 778, 46 and 7 cycles | run 147 |
| Outline | die 183.60 x 183.60 um (33,708 to 33,709 um2) | die 183.60 x 183.60 um (33,709 um2), core 179.28 x 179.28 um | run 147 (goals) |
| Utilization at the floorplan | about 60% | 60.24% of revision 2's netlist (`build/metal/synth/rochlitz_ncm.v`, 92,384 cells), 67.04% routed | run 144 (own checks); run 147 |
| Region densities | <= 65% in every region | 0.613 in the west band, residual field and center, 0.324 in the east field, by the floorplan record; at placement 0.59, 0.56, 0.60 and 0.55 | run 144 (floorplan check) |
| Global route | no gcell over capacity | 0 over capacity (54.5% horizontal, 49.2% vertical usage) | run 144 |
| Macros, stacks, shared channels | two deep, facing macros across one channel | 14 of 14, channels of 17.45, 17.37 and 25.72 um | run 144 (floorplan check) |
| Pin sides and order | each edge and its order as in the frozen design | 82 west, 99 east, 79 north, 23 south, in the frozen floorplan's order | run 144 (floorplan check) |
| Planned size | 100,000 cells, at most 1.5 times synthesized | 92,384 synthesized, 100,748 placed | run 147 |
| SLVT share | <= 28% of cells | 6.7% | run 144 (own checks) |
| Port registers from the mean clock arrival | <= 30 ps at every corner | 25.6, 23.6 and 22.0 ps at SS, TT and FF (own checks); 25.7 ps at SS (sign-off) | runs 144 and 147 |
| Clock slew at TT | <= 60 ps | 42.3 ps by sign-off's clocks check (flop clock pins of both clocks, extracted parasitics, TT libraries). The own checks' 65.6 ps is the flow's figure on RC estimated from placement | run 147; run 144 (own checks) |
| Signal slew and load | 320 ps; the check's load limit | worst 245.2 ps at SS; 14.6 fF (limit 23.0) | run 147 |
| Routing, DRC (flow deck), LVS | no open, marker or short | 0 of 109,414 nets open, 0 shorts; 258 rules, no marker; 0 shorts, 0 opens | run 147 |
| Static IR drop | <= 3% per rail | VDD 2.26%, VSS 2.20%, fed at the 25 supply pads | run 147 |
| Bench runs, RTL and netlists | all pass | 16 of 16 bench items; gate-level 24 of 24 | run 147 |
| Routed netlist against revision 2's RTL | equal | proved by the equivalence checker | run 144 |
| Line and branch coverage | >= 90% | 99.4% and 98.4% | run 147 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 147 |
| Scan shift through all nine chains, four-state reset check | every bit; no control output X | 0 wrong bits, 69 spare flops included (chain 8 holds 87 flops); pass | run 144 (own checks) |
| Hold buffers (census) | <= 3,000 | 2,782, of them 1,515 on scan SI pins and 20 on SRAM pins | run 144 with run 145's power |
| Standard-cell area (census) | <= 16,870 um2 | 15,293.8 um2 | run 144 with run 145's power |
| Spare cells | < 1% of cell area, reach 20 um per clock (45 um in narrow SRAM pin channels) | 67 clusters, 93.5 um2 (0.63%); `clk` registers within 18.95 um of a `clk` spare flop, `ctrl_clk` registers within 18.31 um; 42.4 um in narrow channels | run 144 (floorplan check) |
| Power on the workload at TT | at most revision 2's 135.9 mW | 135.27 mW (revision 2: 135.92 mW), 105.15 mW of it the SRAM estimates; clock tree 5.98 mW (6.53 mW); leakage 1.99 mW (1.96 mW) | run 147; run 140 |
| Wire length | beside revision 2's | 699,985 um (revision 2: 730,059 um) | run 147; run 140 |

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

Release 1.6 differs from 1.5 in the following. Constraints and locked limits are unchanged, and every database is new.

- RTL: the sorter stops the read of a capture aborted right after its start; the filter valid flag is set with the state write; a cell-list commit drops the results of its entry at every stage up to the filter's state write; a capture without cells frees its half once it is next in line; the filter takes FILTER_K at intake; LAST_CAPTURE_CYCLES saturates (`runs/127_rtl_repair.rst`, section 1). The revision 2 RTL patch is refreshed for the new filter lines.
- Bench: a case for each fault, as a segment after a core reset in the runs `test=framing`, `test=full_list`, `test=registers`, `test=cell_list` and `test=cancel` (the sign-off allows twelve runs); the model frees an empty capture's half at hand-over, knows saturated cycle counts and takes a stated order for a race with a period end. Revision 2's case budget is 340 captures.
- Spare cells: the two `ctrl_clk` spare flops go to the clusters, of the eight nearest the `ctrl_clk` registers, that leave the farthest of those registers closest.
- Clock tree: an SRAM clock buffer is never fed from the clock port's net or the root buffer's net (the derivative's SRAM buffers there loaded the root and slowed their own edge to 539 ps). The speed grade repairs the slew of its scan enable tree at the route stage, as the derivative does.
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

Closed: the five databases pass every check of the sign-off command with the release bars (run 140). The project's own checks (scan shift through all nine chains, the four-state reset check of the netlist, the targets table, the chain trace of the routed DEF) pass on each level, the equivalence checker proves each routed netlist equal to its RTL, and the bench has no listed miss. Closed in this release: the six RTL faults with a bench case each, the frozen design's SI hold buffer bound (1,271 against 1,424), and the documents' false or missing rules. `signoff/pending` is empty.

Open, each written down where it belongs:

- The case budget of the late change's tree (320 captures, set by a locked patch) is full, and the frozen design's holds 119 of its 120, so the pending period end of a capture without cells and a commit against a capture without EOP have no fault case (`doc/verification.rst`).
- The speed grade's flow figure for hold at FF reads -1.5 ps on the routed database, where sign-off reads +2.7 ps (run 146); no change was made on the database.
- The speed grade's row of `runs/signoff.csv` is from its database before the scan enable slew repair (run 137); run 146 found every figure within 2% of it. The frozen design, the late change and revision 2 were not signed off whole on aaa23c1, whose changes leave their databases as they are (run 148 ran their function checks).
- The released levels' clock gate feed rule has no bound on the early side and does not choose the SRAM feeds again (design review, rows L2 and L4). The compact derivative uses both rules.
- The released levels' spare flops are all on `clk`, so a later fix in the register port's `ctrl_clk` logic has no spare flop of its clock there; the speed grade and the compact derivative have two each.
- The rtl check leaves 3,680 of 55,648 compare points, all arithmetic, to its random runs (`runs/51_release_1_1.rst`, section 1); the equivalence checker proves them as part of the whole netlist.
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
