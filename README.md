# Rochlitz-NCM

Rochlitz-NCM is the neighbor-cell SSB measurement engine of a handset modem. It stores the SSS and PBCH-DMRS resource elements of a capture for two receive antennas in eight residual banks, correlates every listed cell of the carrier against SSS and Gold references generated on the fly, strongest first, cancels each detected cell from the residual before the next one is correlated, and filters RSRP, RSRQ, RSSI and SINR per cell and beam into two-beat report records. It is one flat ASAP7 block, `rochlitz_ncm`, with 14 SRAM macros, clocked at 1.0625 GHz (941 ps), with a 250 MHz register port.

![Routed layout, run 22](doc/images/routed.png)

The picture shows the routed design of run 22: residual banks in four columns on the north and south edges of the west half, the scheduler's fence around the cell list at the bottom of the center, and in the east field the SSS and DMRS energy SRAMs in one column, the I+N and report-queue SRAMs in a second and the filter-state SRAM in a third. The placed design of run 04 is in `doc/images/placed.png`.

## Targets and results

**The design is not signed off.** The RTL is frozen at commit 06ca9df (later RTL commits change assertions only). The first whole sign-off run (run 24) was made on the routed database of run 22 and fails on setup timing in the east field, slew, clock slew at TT, IR drop, router markers and the shorts and opens they cause. Every failing item is listed with its figure in `signoff/pending`. The routed database of run 22 was made from a netlist of the synthesis script of commit ad69f9c, which keeps the units' names on every gate. The committed script synthesizes flat, because the equivalence checker proves only the flat netlist, and a flat netlist has not yet been routed without global-route congestion. `make` therefore rebuilds run 22 only with that netlist given as `LAYOUT_NETLIST` (runs/12_signoff.rst).

The table gives each target of the specification with the measured figure and the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | -112 ps after routing, 38 of 36,908 endpoints (+24.3 ps at global placement) | run 24 (e631a26) on run 22; run 04 at 06ca9df |
| Hold at SS and FF | >= 0 | met at every corner (+2.6 ps at FF by the flow) | run 24 (e631a26) on run 22 |
| 16-cell capture, sustained workload | < 800 cycles | 778 cycles | run 05 (35099e9), run 24 (e631a26) |
| Cancellation loop, first read to first read | <= 46 cycles | 46 cycles | run 05 (35099e9), run 24 (e631a26) |
| RSSI latency | <= 7 cycles | 7 cycles | run 05 (35099e9), run 24 (e631a26) |
| Planned size | 50,000 cells (estimate) | 91,500 cells before scan, 108,404 routed | run 03 (06ca9df), run 22 (flow on a6e58fb) |
| Utilization at the floorplan | 54% | 53.95% (62.05% routed) | run 03 (06ca9df), run 22 (flow on a6e58fb) |
| Outline | 2:1, long side east-west | die 273.78 x 136.89 um, core 269.46 x 132.57 um | run 03 (06ca9df) |
| SLVT share | <= 28% of cells | 8.1% | own checks (b60985d) on run 22 |
| Port registers from the mean clock arrival | <= 30 ps | 10.1 ps at SS, 4.3 ps at FF | own checks (b60985d) on run 22 |
| Clock slew at TT | <= 60 ps | 64.2 ps on 42 of 17,894 pins | run 24 (e631a26) on run 22 |
| Signal layers | M1 to M7 | routing check: no signal above M7; 10 open nets and router markers in the east channel | run 24 (e631a26) on run 22 |
| DRC (flow deck) and LVS | no rule beyond a stock block's; no short or open | 9 spacing rules, 181 markers; 198 shorts, 10 opens | run 24 (e631a26) on run 22 |
| Static IR drop | <= 3% per rail | VDD 3.36%, VSS 2.13%, SRAM power estimated | run 24 (e631a26) on run 22 |
| Bench runs, RTL and both netlists | all pass | 12 of 12 on RTL; gate-level 24 of 24 | run 05 (35099e9), run 24 (e631a26) |
| Final netlist against the RTL | equal | equivalence checker: placed flat netlist proved (run 05); sign-off rtl check on run 22's netlist: 3,849 registers differ (renamed by the older synthesis script) | run 05 (35099e9), run 24 (e631a26) |
| Line and branch coverage | >= 90% | 99.4% and 97.8% | run 05 (35099e9) |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 05 (35099e9) |
| Scan shift through all nine chains | every bit | 0 wrong bits | own checks (b60985d) on run 22 |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Behavioural models of the five SRAM macro types |
| `tb/` | Self-checking testbench and its miss list |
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

It runs the sign-off lock, design and bench checks, the flow through global placement, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and the floorplan check. `make` rebuilds every result from the committed files. `make signoff` runs the whole sign-off command and the project's own checks.

The design is signed off only when `signoff run signoff/rochlitz_ncm.toml` ends with SIGNOFF PASS. The sign-off command is a tool the project needs, not a part of it.
