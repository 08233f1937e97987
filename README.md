# Rochlitz-NCM

Rochlitz-NCM is the neighbor-cell SSB measurement engine of a handset modem. It stores the SSS and PBCH-DMRS resource elements of a capture for two receive antennas in eight residual banks, correlates every listed cell of the carrier against SSS and Gold references generated on the fly, strongest first, cancels each detected cell from the residual before the next one is correlated, and filters RSRP, RSRQ, RSSI and SINR per cell and beam into two-beat report records. It is one flat ASAP7 block, `rochlitz_ncm`, with 14 SRAM macros, clocked at 1.0625 GHz (941 ps), with a 250 MHz register port.

![Routed layout, run 68](doc/images/routed.png)

The picture shows the routed design of run 68: residual banks in four columns on the north and south edges of the west half, the scheduler's fence around the cell list at the bottom of the center, the SSS and DMRS energy SRAMs on the north and south edges beside the accumulator channel, the I+N SRAM on the north edge east of that channel, the filter-state SRAM in the north-east corner, and the report queue on the south edge beside the report and RSSI pins. The placed design of the same run is in `doc/images/placed.png`, and the gcell usage of its last global route in `doc/images/congestion.png` (blue empty, green about 70%, yellow 85%, red full; no gcell over capacity).

## Targets and results

Release 1.2 is commit ebfe768, and it cuts the hold buffers of release 1.1 by seven eighths (section below). Run 73 rebuilt both databases from a clean clone of it with `make signoff SIGNOFF_ARGS=--release`, byte for byte equal to run 68's, in 112 minutes, and ended with SIGNOFF PASS with the release bars for `rochlitz_ncm` (29 checks passed, the record 18 of 18) and `rochlitz_ncm_eco` (30 passed, the record 18 of 18), with the project's own checks passing on both. It holds the flow of commit a54fc7c, which differs from f5130bf, where runs 68 to 71 were made, in the database that a CI check before routing reads and in one netlist reader shared by the census and the scan chain trace; neither changes a layout. Later commits add run records and documents, and take an unused method out of the census script, whose figures stay the same. Release 1.1 (commit 09ab211) and release 1.0 (commit 15427c1) stay buildable from their commits; the changes between releases are listed under Releases below.

**The frozen design is signed off:** `signoff run signoff/rochlitz_ncm.toml` ended with SIGNOFF PASS for `rochlitz_ncm` (run 70, from commit f5130bf, on the routed database of run 68, 28 checks passed, figures written to `runs/signoff.csv`). CI from a fresh clone of ebfe768 with an empty HOME passes 11 of 11 steps in 16 minutes (run 76). An earlier CI of f5130bf failed its constraint check before routing (run 72), which read the placed database, whose SI pins are now open until the clock tree stage; commit 697d971 moves it to the clock tree stage's database. The late change of section 11 of the specification is the second database (below); `signoff/pending` is empty.

The table gives each target of the specification with the measured figure and the run and commit that gave it. Runs are described in `runs/`, those of release 1.2 in `runs/64_release_1_2.rst`. Run 68 is the routed database of commit f5130bf.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +43.9 ps after routing (+34.1 ps by the flow) | run 70 (f5130bf) on run 68 (f5130bf) |
| Hold at SS, TT and FF | >= 0 | +23.0 ps at SS, +13.5 ps at TT, +5.7 ps at FF | run 70 on run 68 |
| 16-cell capture, sustained workload | < 800 cycles | 778 cycles | run 70 |
| Cancellation loop, first read to first read | <= 46 cycles | 46 cycles | run 70 |
| RSSI latency | <= 7 cycles | 7 cycles | run 70 |
| Planned size | 50,000 cells (estimate) | 91,943 cells before scan, 99,377 routed | run 68 (f5130bf) |
| Utilization at the floorplan | 54% | 53.98% (60.03% routed) | run 68 |
| Outline | die 273.78 x 136.89 um | die 273.78 x 136.89 um (37,478 um2), core 269.46 x 132.57 um | run 70 (goals) on run 68 |
| SLVT share | <= 28% of cells | 4.8% | own checks (f5130bf) on run 68 |
| Port registers from the mean clock arrival | <= 30 ps | 14.6 ps at SS, 11.7 ps at FF (own checks); 18.4 ps at SS (sign-off) | own checks (f5130bf), run 70, on run 68 |
| Clock slew at TT | <= 60 ps | 35.1 ps | run 70 on run 68 |
| Signal slew and load | 320 ps; the check's load limit | worst 236.2 ps at SS; 12.2 fF at FF (limit 23.0) | run 70 on run 68 |
| Routing | no open, marker or short | 0 of 108,781 nets open, 0 markers, 0 shorts | run 70 on run 68 |
| DRC (flow deck) and LVS | no marker; no short or open | 258 rules, no marker; 0 shorts, 0 opens | run 70 on run 68 |
| Static IR drop | <= 3% per rail | VDD 1.89%, VSS 1.87%, fed at the 28 supply pads | run 70 on run 68 |
| Power on the workload | (reported) | 135.6 mW at TT, 105.2 mW of it the SRAM estimates | run 70 on run 68 |
| Bench runs, RTL and both netlists | all pass | 12 of 12 on RTL; gate-level 24 of 24 | run 70 on run 68 |
| Final netlist against the RTL | equal | equivalence checker: synthesized netlist proved (run 57), clock tree stage's netlist proved (run 68); sign-off equiv: final equal to synthesized; rtl: every register paired, 0 differences, 3,706 of 55,544 points on random runs | runs 57, 68 and 70 |
| Line and branch coverage | >= 90% | 99.4% and 97.8% | run 70 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 70 |
| Scan shift through all nine chains | every bit | 0 wrong bits | own checks (f5130bf) on run 68 |

The rtl check pairs registers by name. The 3,706 points that rest on its random runs are squares, products and the adder trees behind them, grouped with their reasons in `runs/51_release_1_1.rst`, section 1 (3,700 there; the six more are of the same groups).

## Hold buffers, area and power

Release 1.2 stitches the scan chains once the clock tree is built, leaf by leaf, and clocks each SRAM about 40 ps ahead of its nearest leaf (specification, sections 8.2 and 8.3). `make hold-census` counts the hold buffers by what they serve, the standard-cell area and the workload power split from a routed netlist and the power table of the sign-off run on it. The table gives its figures for both releases. Release 1.1's are on run 57's databases, which run 61 rebuilt from a clean clone of its commit, with the power of runs 58 and 59; release 1.2's are on run 68's, with the power of runs 70 and 71. The census files are in `runs/census/`.

| Figure | Target | Frozen design, 1.1 to 1.2 | Late change, 1.1 to 1.2 |
|---|---|---|---|
| Hold buffers serving scan SI pins | at least 80% fewer | 12,685 to 1,295 (-89.8%) | 12,685 to 1,295 (-89.8%) |
| Hold buffers in all | at least halved | 17,122 to 2,241 (-86.9%) | 17,122 to 2,241 (-86.9%) |
| Standard-cell area | at least 5% less | 16,437.9 to 15,204.8 um2 (-7.5%) | 16,460.4 to 15,227.0 um2 (-7.5%) |
| Workload power, sign-off at TT | given | 136.28 to 135.55 mW | 136.29 to 135.56 mW |
| of it hold buffers | | 1.19 to 0.18 mW | 1.19 to 0.18 mW |
| of it clock tree | | 6.23 to 6.25 mW | 6.23 to 6.25 mW |
| of it registers | | 13.41 to 13.41 mW | 13.41 to 13.41 mW |
| of it other standard cells | | 10.30 to 10.56 mW | 10.30 to 10.56 mW |
| of it SRAMs (estimates) | | 105.16 to 105.16 mW | 105.16 to 105.16 mW |

The hold buffers left serve scan SI pins where a chain passes from one leaf to the next (944) or inside a leaf (337), and flop D pins (923), 124 of whose endpoints are port registers behind the RE stream and register port inputs. The other standard cells draw 0.27 mW more, since setup repair placed more SLVT cells (4.8% of cells against 1.7%). Sign-off's own cell area figure moved from 16,468.5 to 15,235.4 um2 (frozen design, runs 58 and 70).

The flow's hold margins (5 ps at the clock tree stage, 15 ps on global routes) are those of release 1.1.

## Late change

The late change makes the beam energy sums saturate and reports a saturated period in the record's SAT flag (specification, section 11). Its RTL, model and bench changes are patches in `eco/` that `make` applies to a copy under `build/eco/`, so the frozen design's files stay as they are. `make eco-layout` carries it into the frozen routed database as a scripted engineering change (`flow/eco.tcl`), and its sign-off configuration is `signoff/rochlitz_ncm_eco.toml`, with the same locked limits, a `[frozen]` table that keeps outline, pins, pin order and placement, and an include that the change's cone script writes with the removed cells and the bounds on the change's size.

**The late change is signed off:** `signoff run signoff/rochlitz_ncm_eco.toml` ended with SIGNOFF PASS for `rochlitz_ncm_eco` (run 71, from commit f5130bf, on the changed database of run 68, 29 checks passed, figures written to `runs/signoff.csv`). The equivalence checker proves the changed routed netlist equal to the patched RTL (`make eco-equiv-layout`, run 71). The table gives the change's own bounds and the figures that moved; every target of the frozen design's table holds for the changed database too (run 71), each timing figure within 0.2 ps of the frozen design's.

| Figure | Limit | Measured | Run |
|---|---|---|---|
| Cells added | <= 1,282 (new cone cells and an eighth) | 1,141 (1,139 of the new cones, 2 of repair) | run 71 on run 68 (f5130bf) |
| Cells removed | <= 944 (the old cones) | 936 of the old cones | run 71 on run 68 |
| Start cells moved or resized | 0 | 0 and 0 | run 71 on run 68 |
| Nets rerouted | <= 3,021 | 2,474 | run 71 on run 68 |
| Outline, pins, pin order, placement | unchanged | 0 changes beyond the 936 removed cells | run 71 on run 68 |
| Setup at SS, hold at FF | >= 0 | +43.9 ps, +5.6 ps; the new logic +57.5 ps and +26.2 ps by the flow | run 71; run 68 |
| Bench runs with saturation | all pass | 12 of 12, `test=period,saturation` among them, with the S-alone period; the saturation case fails on the frozen RTL | run 71; eco/VERIFICATION.rst |
| Mutants caught | >= 85% all, >= 70% control | 100% (30 of 30), 90% (18 of 20) | run 71 |
| Line and branch coverage | >= 90% | 99.4% and 98.0% | run 71 |
| Static IR drop, power | <= 3% | VDD 1.89%, VSS 1.87%; 135.6 mW | run 71 |

## Releases

| Release | Commit | Databases judged | Verdicts |
|---|---|---|---|
| 1.0 | 15427c1 | runs 38 and 44 | SIGNOFF PASS with the release bars for both (runs 43 and 48) |
| 1.1 | 09ab211 | run 57, rebuilt by run 61 | SIGNOFF PASS for both (runs 58 and 59), and with the release bars from a clean clone (run 61) |
| 1.2 | ebfe768 | run 68, rebuilt by run 73 | SIGNOFF PASS for both (runs 70 and 71), and with the release bars from a clean clone (run 73) |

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

Closed: both databases pass every check of the sign-off command with the release bars (run 73), the project's own checks (scan shift through all nine chains, the four-state reset check of the netlist, the targets table) pass on both, every target of release 1.2's hold buffer, area and power list is met, `signoff/pending` is empty, and the bench has no listed miss.

Open, each written down where it belongs:

- The rtl check leaves 3,706 of 55,544 compare points (3,698 on the change), all arithmetic, to its random runs (`runs/51_release_1_1.rst`, section 1); the equivalence checker proves them as part of the whole netlist.
- Hold at FF has +5.7 ps of margin (frozen) and +5.6 ps (change), against +6.8 and +6.6 ps in release 1.1; the flow's hold margins were not changed.
- The clock tree leaves its leaves up to about 37 ps apart at FF, which the 944 hold buffers at leaf boundaries of the chains and most functional hold buffers pad. Feeding late leaves from one net up made gated branches later (run 67) and is not in the flow.
- Four hand faults of the change can change no record for any input (N or D left out of its sticky bit, the old DMRS-energy bit not ORed in or read as 0), so no bench catches them (`eco/VERIFICATION.rst`).
- The hand-off views hold one SPEF for all three corners, since the kit gives one set of extraction rules.
- SRAM power is the specification's estimate, and the SRAMs are black boxes to DRC and LVS.
- The equivalence checker cannot compare release 1.0's netlist with the new RTL, whose register names differ; that the renaming changes no function rests on the proofs of each netlist against its own RTL and on the bench.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | Patches of the late change to the RTL, model and bench, and their make targets |
| `macros/` | Behavioural models of the five SRAM macro types |
| `tb/` | Self-checking testbench |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated bench cases and the floorplan check's bad input |
| `flow/` | Constraints by mode, floorplan, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, unit interfaces, verification plan and design review |
| `runs/` | Run table and records |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts platform files at `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3, the machine's sign-off command `signoff`, and the four tools named in `tools/README.rst`. `build/` holds every result and is never committed. It may be a link to a folder elsewhere.

The test command, which CI runs, is:

    bash .ci/run

It runs the sign-off lock, design and bench checks, the flow through the clock tree stage, the constraint checks before routing, the equivalence of the clock tree stage's netlist with the RTL, the early sign-off of the placed layout, the floorplan and scan chain check, and the hold buffer census on bad inputs. `make` rebuilds every result from the committed files. `make signoff` builds the frozen layout and the late change and runs the whole sign-off command and the project's own checks on each; `make signoff SIGNOFF_ARGS=--release` applies the release bars. `make pad-currents` gives the current of each supply pad from the last whole sign-off run's drop solution, and `make hold-census` the hold buffer census of the frozen layout from the same run.

The design is signed off only when `signoff run signoff/rochlitz_ncm.toml` ends with SIGNOFF PASS. The sign-off command is a tool the project needs, not a part of it.
