# Rochlitz-NCM

Rochlitz-NCM is the neighbor-cell SSB measurement engine of a handset modem. It stores the SSS and PBCH-DMRS resource elements of a capture for two receive antennas in eight residual banks, correlates every listed cell of the carrier against SSS and Gold references generated on the fly, strongest first, cancels each detected cell from the residual before the next one is correlated, and filters RSRP, RSRQ, RSSI and SINR per cell and beam into two-beat report records. It is one flat ASAP7 block, `rochlitz_ncm`, with 14 SRAM macros, clocked at 1.0625 GHz (941 ps), with a 250 MHz register port.

![Placed layout, run 04](doc/images/placed.png)

The picture shows the placed design of run 04: residual banks in four columns on the north and south edges of the west half, the scheduler's fence around the cell list at the bottom of the center, and the energy, report and filter-state SRAMs in the east field.

## Targets and results

**The design is not signed off.** The RTL is frozen at commit 06ca9df. The layout has reached global placement on the frozen RTL. The clock tree, routing and the whole sign-off run are open, and every known miss is listed in `signoff/pending` and `tb/pending`.

The table gives each target of the specification with the measured figure and the run that gave it. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | +24.3 ps at global placement, ideal clocks | run 04 (06ca9df) |
| Hold at SS and FF | >= 0 | not yet measured | -- |
| 16-cell capture, sustained workload | < 800 cycles | 778 cycles | run 05 (35099e9) |
| Cancellation loop, first read to first read | <= 46 cycles | 46 cycles | run 05 (35099e9) |
| RSSI latency | <= 7 cycles | 7 cycles | run 05 (35099e9) |
| Planned size | 50,000 cells (estimate) | 91,500 cells before scan | run 03 (06ca9df) |
| Utilization at the floorplan | 54% | 53.95% | run 03 (06ca9df) |
| Outline | 2:1, long side east-west | die 273.78 x 136.89 um, core 269.46 x 132.57 um | run 03 (06ca9df) |
| SLVT share | <= 28% of cells | 7.6% at global placement | run 04 (06ca9df) |
| Signal layers | M1 to M7 | no signal above M7 at placement | run 04 (06ca9df) |
| Static IR drop | <= 3% per rail | not yet measured | -- |
| Bench runs on the RTL | all pass | 12 of 12 | run 05 (35099e9) |
| Line and branch coverage | >= 90% | 99.4% and 97.8% | run 05 (35099e9) |
| Mutants caught | >= 85% all, >= 70% control | 96.7% (29 of 30), 90% (18 of 20) | run 05 (35099e9) |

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
