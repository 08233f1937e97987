# Rochlitz-NCM

Rochlitz-NCM is the neighbor-cell SSB measurement engine of a handset modem. It stores the SSS and PBCH-DMRS resource elements of a capture for two receive antennas in eight residual banks, correlates every listed cell of the carrier against SSS and Gold references generated on the fly, strongest first, cancels each detected cell from the residual before the next one is correlated, and filters RSRP, RSRQ, RSSI and SINR per cell and beam into two-beat report records. It is one flat ASAP7 block, `rochlitz_ncm`, with 14 SRAM macros, clocked at 1.0625 GHz (941 ps), with a 250 MHz register port.

![Routed layout, run 57](doc/images/routed.png)

The picture shows the routed design of run 57: residual banks in four columns on the north and south edges of the west half, the scheduler's fence around the cell list at the bottom of the center, the SSS and DMRS energy SRAMs on the north and south edges beside the accumulator channel, the I+N SRAM on the north edge east of that channel, the filter-state SRAM in the north-east corner, and the report queue on the south edge beside the report and RSSI pins. The placed design of the same run is in `doc/images/placed.png`, and the gcell usage of its last global route in `doc/images/congestion.png` (blue empty, green about 70%, yellow 85%, red full; no gcell over capacity).

## Targets and results

Release 1.1 is commit 09ab211. Run 61 rebuilt both databases from a clean clone of it with `make signoff SIGNOFF_ARGS=--release`, the frozen DEF byte for byte equal to run 57's, in 112 minutes, and ended with SIGNOFF PASS with the release bars for `rochlitz_ncm` (29 checks passed, the record 18 of 18) and `rochlitz_ncm_eco` (30 passed, the record 18 of 18), with the project's own checks passing on both. Later commits add only run records and documents. Release 1.0 (commit 15427c1) stays buildable from its commit; the changes between the two are listed under Releases below.

**The frozen design is signed off:** `signoff run signoff/rochlitz_ncm.toml` ended with SIGNOFF PASS for `rochlitz_ncm` (run 58, from commit eb7e327, on the routed database of run 57, 28 checks passed, figures written to `runs/signoff.csv`). CI from a fresh clone with an empty HOME passes 9 of 9 steps in 16 minutes (run 60, commit eb7e327). The late change of section 11 of the specification is the second database (below); `signoff/pending` is empty.

The table gives each target of the specification with the measured figure and the run and commit that gave it. Runs are described in `runs/`, those of release 1.1 in `runs/51_release_1_1.rst`. Run 57 is the routed database of commit eb7e327.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +26.1 ps after routing (+19.9 ps by the flow) | run 58 (eb7e327) on run 57 (eb7e327) |
| Hold at SS, TT and FF | >= 0 | +19.4 ps at SS, +11.7 ps at TT, +6.8 ps at FF | run 58 on run 57 |
| 16-cell capture, sustained workload | < 800 cycles | 778 cycles | run 58; run 60 (CI) |
| Cancellation loop, first read to first read | <= 46 cycles | 46 cycles | run 58; run 60 |
| RSSI latency | <= 7 cycles | 7 cycles | run 58; run 60 |
| Planned size | 50,000 cells (estimate) | 91,943 cells before scan, 114,433 routed | run 57 (eb7e327) |
| Utilization at the floorplan | 54% | 53.98% (63.48% routed) | run 57 |
| Outline | die 273.78 x 136.89 um | die 273.78 x 136.89 um (37,478 um2), core 269.46 x 132.57 um | run 58 (goals) on run 57 |
| SLVT share | <= 28% of cells | 1.7% | own checks (eb7e327) on run 57 |
| Port registers from the mean clock arrival | <= 30 ps | 2.5 ps at SS, 2.1 ps at FF (own checks); 17.9 ps at SS (sign-off) | own checks (eb7e327), run 58, on run 57 |
| Clock slew at TT | <= 60 ps | 35.0 ps | run 58 on run 57 |
| Signal slew and load | 320 ps; the check's load limit | worst 247.9 ps at SS; 12.2 fF at FF (limit 23.0) | run 58 on run 57 |
| Routing | no open, marker or short | 0 of 123,835 nets open, 0 markers, 0 shorts | run 58 on run 57 |
| DRC (flow deck) and LVS | no marker; no short or open | 258 rules, no marker; 0 shorts, 0 opens | run 58 on run 57 |
| Static IR drop | <= 3% per rail | VDD 1.89%, VSS 1.87%, fed at the 28 supply pads | run 58 on run 57 |
| Power on the workload | (reported) | 136.3 mW at TT, 105.2 mW of it the SRAM estimates | run 58 on run 57 |
| Bench runs, RTL and both netlists | all pass | 12 of 12 on RTL; gate-level 24 of 24 | run 58 on run 57 |
| Final netlist against the RTL | equal | equivalence checker: synthesized netlist proved (run 57), placed netlist proved (run 60); sign-off equiv: final equal to synthesized; rtl: every register paired, 0 differences, 3,700 of 55,544 points on random runs | runs 57, 58 and 60 |
| Line and branch coverage | >= 90% | 99.4% and 97.8% | run 58 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 58 |
| Scan shift through all nine chains | every bit | 0 wrong bits | own checks (eb7e327) on run 57 |

The rtl check pairs registers by name. Release 1.0 listed the reduction under `[[retimed]]`, because the check named two kinds of its registers otherwise than the netlist. Release 1.1 declares them so that both name every bit alike, and the entry is gone. The 3,700 points that rest on the check's random runs are squares, products and the adder trees behind them, grouped with their reasons in `runs/51_release_1_1.rst`, section 1.

## Late change

The late change makes the beam energy sums saturate and reports a saturated period in the record's SAT flag (specification, section 11). Its RTL, model and bench changes are patches in `eco/` that `make` applies to a copy under `build/eco/`, so the frozen design's files stay as they are. `make eco-layout` carries it into the frozen routed database as a scripted engineering change (`flow/eco.tcl`), and its sign-off configuration is `signoff/rochlitz_ncm_eco.toml`, with the same locked limits, a `[frozen]` table that keeps outline, pins, pin order and placement, and an include that the change's cone script writes with the removed cells and the bounds on the change's size.

**The late change is signed off:** `signoff run signoff/rochlitz_ncm_eco.toml` ended with SIGNOFF PASS for `rochlitz_ncm_eco` (run 59, from commit eb7e327, on the changed database of run 57, 29 checks passed, figures written to `runs/signoff.csv`). The equivalence checker proves the changed routed netlist equal to the patched RTL (`make eco-equiv-layout`, run 57). The table gives the change's own bounds and the figures that moved; every target of the frozen design's table holds for the changed database too (run 59), each timing figure within 0.2 ps of the frozen design's.

| Figure | Limit | Measured | Run |
|---|---|---|---|
| Cells added | <= 1,282 (new cone cells and an eighth) | 1,143 (1,139 of the new cones, 4 of repair) | run 59 on run 57 (eb7e327) |
| Cells removed | <= 941 (the old cones) | 933 of the old cones | run 59 on run 57 |
| Start cells moved or resized | 0 | 0 and 0 | run 59 on run 57 |
| Nets rerouted | <= 3,018 | 2,487 | run 59 on run 57 |
| Outline, pins, pin order, placement | unchanged | 0 changes beyond the 933 removed cells | run 59 on run 57 |
| Setup at SS, hold at FF | >= 0 | +26.1 ps, +6.6 ps; the new logic +40.9 ps and +31.6 ps by the flow | run 59; run 57 |
| Bench runs with saturation | all pass | 12 of 12, `test=period,saturation` among them, with the S-alone period; the saturation case fails on the frozen RTL | run 59; eco/VERIFICATION.rst |
| Mutants caught | >= 85% all, >= 70% control | 100% (30 of 30), 90% (18 of 20) | run 59 |
| Line and branch coverage | >= 90% | 99.4% and 98.0% | run 59 |
| Static IR drop, power | <= 3% | VDD 1.89%, VSS 1.87%; 136.3 mW | run 59 |

## Releases

| Release | Commit | Databases judged | Verdicts |
|---|---|---|---|
| 1.0 | 15427c1 | runs 38 and 44 | SIGNOFF PASS with the release bars for both (runs 43 and 48) |
| 1.1 | 09ab211 | run 57, rebuilt by run 61 | SIGNOFF PASS for both (runs 58 and 59), and with the release bars from a clean clone (run 61) |

Release 1.1 differs from 1.0 in the following.

- RTL: the reduction's per-bin registers are packed over their four estimates, and its bank selects are numbered from 0, so that the rtl check pairs every register with the netlist's (runs 41, 55). No function changes: the equivalence checker proves each new netlist equal to its RTL, and every bench run passes. The `[[retimed]]` entry is gone from both configurations.
- Layout: placement density 0.65 again and no spreading rounds around congested edges, judged at global route in runs 51 and 52; the route stage stops at any overflow of its first route and writes the gcell usage of its last global route, drawn as a congestion map.
- Late change: the cone script writes the `[frozen]` exceptions and the bounds on cells added, cells removed and nets rerouted into an include of the change's configuration, for whichever frozen layout it starts from.
- Bench of the change: the saturation case opens with a period in which S saturates alone, which catches S left out of the SSS-energy sticky bit (`eco/VERIFICATION.rst`).
- Power grid: the grid figure of the settings and the pad currents of the integration guide come from run 58 (`make pad-currents`), not from an uncommitted study.
- `make signoff SIGNOFF_ARGS=--release` applies the release bars.

Figures moved with the new netlist and placement: setup at SS from +36.1 to +26.1 ps and hold at FF from +11.2 to +6.8 ps (frozen design), power from 136.7 to 136.3 mW, wire length from 733 to 710 mm; every target still holds.

## Closed and open

Closed: both databases pass every check of the sign-off command with the release bars (run 61), the project's own checks (scan shift through all nine chains, the four-state reset check of the netlist, the targets table) pass on both, `signoff/pending` is empty, and the bench has no listed miss.

Open, each written down where it belongs:

- The rtl check leaves 3,700 of 55,544 compare points, all arithmetic, to its random runs (`runs/51_release_1_1.rst`, section 1); the equivalence checker proves them as part of the whole netlist.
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

It runs the sign-off lock, design and bench checks, the flow through global placement, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and the floorplan check. `make` rebuilds every result from the committed files. `make signoff` builds the frozen layout and the late change and runs the whole sign-off command and the project's own checks on each; `make signoff SIGNOFF_ARGS=--release` applies the release bars. `make pad-currents` gives the current of each supply pad from the last whole sign-off run's drop solution.

The design is signed off only when `signoff run signoff/rochlitz_ncm.toml` ends with SIGNOFF PASS. The sign-off command is a tool the project needs, not a part of it.
