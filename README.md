# Rochlitz-NCM

Rochlitz-NCM is the neighbor-cell SSB measurement engine of a handset modem. It stores the SSS and PBCH-DMRS resource elements of a capture for two receive antennas in eight residual banks, correlates every listed cell of the carrier against SSS and Gold references generated on the fly, strongest first, cancels each detected cell from the residual before the next one is correlated, and filters RSRP, RSRQ, RSSI and SINR per cell and beam into two-beat report records. It is one flat ASAP7 block, `rochlitz_ncm`, with 14 SRAM macros, clocked at 1.0625 GHz (941 ps), with a 250 MHz register port.

![Routed layout, run 38](doc/images/routed.png)

The picture shows the routed design of run 38: residual banks in four columns on the north and south edges of the west half, the scheduler's fence around the cell list at the bottom of the center, the SSS and DMRS energy SRAMs on the north and south edges beside the accumulator channel, the I+N SRAM on the north edge east of that channel, the filter-state SRAM in the north-east corner, and the report queue on the south edge beside the report and RSSI pins. The placed design of the same run is in `doc/images/placed.png`.

## Targets and results

Release 1.0 is commit 15427c1. Its flow rebuilds the two databases that the release runs of both sign-off configurations judged (runs 43 and 48): the DEFs and netlists byte for byte, the GDS files but for their time stamps (rebuild run 49). Later commits add only run records, documents and one shared make recipe for the GDS merge. What is closed and what is open is listed below the tables.

**The frozen design is signed off:** `signoff run signoff/rochlitz_ncm.toml --release` ended with SIGNOFF PASS for `rochlitz_ncm` (run 43, from commit eea42bb, on the routed database of run 38, which `make` rebuilds from commit bc92d33 on). CI from a fresh clone with an empty HOME passes 9 of 9 steps in 15 minutes (run 50, commit 15427c1). The RTL is frozen at commit 06ca9df (later RTL commits change assertions only). The late change of section 11 of the specification is the second database (below); `signoff/pending` is empty.

The table gives each target of the specification with the measured figure and the run and commit that gave it. Runs are described in `runs/`. Run 38 is the routed database of commit bc92d33, rebuilt by `make` from the committed synthesis netlist; runs 41 and 43 are the whole sign-off command on it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +36.1 ps after routing (+28.5 ps by the flow) | run 43 (eea42bb) on run 38 (bc92d33) |
| Hold at SS, TT and FF | >= 0 | +29.7 ps at SS, +11.2 ps at FF | run 43 on run 38 |
| 16-cell capture, sustained workload | < 800 cycles | 778 cycles | run 43; run 40 (CI, ed76189) |
| Cancellation loop, first read to first read | <= 46 cycles | 46 cycles | run 43; run 40 |
| RSSI latency | <= 7 cycles | 7 cycles | run 43; run 40 |
| Planned size | 50,000 cells (estimate) | 91,500 cells before scan, 113,018 routed | run 03 (06ca9df), run 38 (bc92d33) |
| Utilization at the floorplan | 54% | 53.93% (63.14% routed) | run 38 (bc92d33) |
| Outline | die 273.78 x 136.89 um | die 273.78 x 136.89 um (37,478 um2), core 269.46 x 132.57 um | run 43 (goals) on run 38 |
| SLVT share | <= 28% of cells | 4.1% | own checks (ed76189) on run 38 |
| Port registers from the mean clock arrival | <= 30 ps | 5.7 ps at SS, 5.9 ps at FF (own checks); 17.6 ps at SS (sign-off) | own checks (ed76189), run 43, on run 38 |
| Clock slew at TT | <= 60 ps | 35.8 ps | run 43 on run 38 |
| Signal slew and load | 320 ps, 46.1 fF | worst 262 ps at SS, 35.0 fF | run 43 on run 38 |
| Routing | no open, marker or short | 0 of 122,457 nets open, 0 markers, 0 shorts | run 43 on run 38 |
| DRC (flow deck) and LVS | no marker; no short or open | 258 rules, no marker; 0 shorts, 0 opens | run 43 on run 38 |
| Static IR drop | <= 3% per rail | VDD 1.88%, VSS 1.87%, fed at the 28 supply pads | run 43 on run 38 |
| Power on the workload | (reported) | 136.7 mW at TT, 105 mW of it the SRAM estimates | run 43 on run 38 |
| Bench runs, RTL and both netlists | all pass | 12 of 12 on RTL; gate-level 24 of 24 | run 43 on run 38 |
| Final netlist against the RTL | equal | equivalence checker: placed netlist proved (run 40); sign-off equiv: final equal to synthesized; rtl check: 0 differences in 64 random runs, 14,169 of 17,972 registers proved, see below | runs 40 and 43 |
| Line and branch coverage | >= 90% | 99.4% and 97.8% | run 43 |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 43 |
| Scan shift through all nine chains | every bit | 0 wrong bits | own checks (ed76189) on run 38 |

The rtl check pairs registers by name, and it reads the reduction's registers in three-dimensional arrays under other names than the netlist has (`u_reduce.h[2][62]` against `u_reduce.h[2][3][14]`), so in run 41 it failed on 3,849 registers. The reduction is listed under `[[retimed]]` in the sign-off configuration, and the equivalence checker proves it (`make equiv`); the record is `runs/41_full_signoff.rst`.

## Late change

The late change makes the beam energy sums saturate and reports a saturated period in the record's SAT flag (specification, section 11). Its RTL, model and bench changes are patches in `eco/` that `make` applies to a copy under `build/eco/`, so the frozen design's files stay as they are. `make eco-layout` carries it into run 38's routed database as a scripted engineering change (`flow/eco.tcl`), and its sign-off configuration is `signoff/rochlitz_ncm_eco.toml`, with the same locked limits and a `[frozen]` table that keeps outline, pins, pin order and placement.

**The late change is signed off:** `signoff run signoff/rochlitz_ncm_eco.toml` ended with SIGNOFF PASS for `rochlitz_ncm_eco` (run 46, from commit 42f632b, on the changed database of run 44). With the release bars, `signoff run signoff/rochlitz_ncm_eco.toml --release` ended with SIGNOFF PASS as well (run 48, 30 checks passed, the record compared with run 46's row). The equivalence checker proves the changed routed netlist equal to the patched RTL (`make eco-equiv-layout`, run 44). The table gives the change's own bounds and the figures that moved; every target of the frozen design's table holds for the changed database too (run 46), each timing figure within 1 ps of the frozen design's.

| Figure | Limit | Measured | Run |
|---|---|---|---|
| Cells added | <= 1,300 | 1,156 (1,151 of the new cones, 5 of repair) | run 46 on run 44 (acdb2c1) |
| Cells removed | <= 903 | 887 of the old cones | run 46 on run 44 |
| Start cells moved or resized | 0 | 0 and 0 | run 46 on run 44 |
| Nets rerouted | <= 3,000 | 2,535 | run 46 on run 44 |
| Outline, pins, pin order, placement | unchanged | 0 changes beyond the 887 removed cells | run 46 on run 44 |
| Setup at SS, hold at FF | >= 0 | +36.1 ps, +10.5 ps; the new logic +48.3 ps and +41.9 ps by the flow | run 46; run 44 |
| Bench runs with saturation | all pass | 12 of 12, `test=period,saturation` among them; the saturation case fails on the frozen RTL | run 46; eco/VERIFICATION.rst |
| Mutants caught | >= 85% all, >= 70% control | 100% (30 of 30), 90% (18 of 20) | run 46 |
| Line and branch coverage | >= 90% | 99.4% and 98.0% | run 46 |
| Static IR drop, power | <= 3% | VDD 1.88%, VSS 1.87%; 136.7 mW | run 46 |

## Closed and open

Closed: both databases pass every check of the sign-off command with the release bars, the project's own checks (scan shift through all nine chains, the four-state reset check of the netlist, the targets table) pass on both, `signoff/pending` is empty, and the bench has no listed miss.

Open, each written down where it belongs:

- The rtl check reads the reduction's registers under other names than the netlist; the unit rests on the equivalence checker's proof and the check's random runs (`[[retimed]]`, run 41).
- Four hand faults of the change can change no record for any input (N or D left out of its sticky bit, the old DMRS-energy bit not ORed in or read as 0), so no bench catches them. S left out of the SSS sticky bit is caught by the saturation case's period in which S saturates alone, and the sign-off command ran only its design, bench, coverage and mutants checks with that case (`eco/VERIFICATION.rst`, E10 to E15).
- The hand-off views hold one SPEF for all three corners, since the kit gives one set of extraction rules.
- SRAM power is the specification's estimate, and the SRAMs are black boxes to DRC and LVS.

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

It runs the sign-off lock, design and bench checks, the flow through global placement, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and the floorplan check. `make` rebuilds every result from the committed files. `make signoff` builds the frozen layout and the late change and runs the whole sign-off command and the project's own checks on each.

The design is signed off only when `signoff run signoff/rochlitz_ncm.toml` ends with SIGNOFF PASS. The sign-off command is a tool the project needs, not a part of it.
