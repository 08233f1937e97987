==========================================
Run 24: first whole sign-off, on run 22
==========================================

The whole sign-off command ran once, in 1 hour 52 minutes and 15 GB at three cores, on the routed database of run 22 (final DEF and GDS of the flow's working tree on commit a6e58fb, layout from the netlist of the synthesis script of commit ad69f9c, sha256 51d935e2f19d), with that netlist as ``files.synth``, at three cores. The command was started from commit e631a26. Its groups are listed below, in the order in which they ended.

=============  ======  =========================================================================
Check          Result  Figure or failing items
=============  ======  =========================================================================
lock           pass    2 of 2
size           pass    synthesized netlist within 1.5 times the planned cells
structure      pass    7 of 7, the four ignored input bits listed
design         pass    14 of 14
placement      pass    4 of 4, die 37,478 um2, core 35,722 um2
grid           pass    7 of 7
crossings      pass    6 of 6 (shift mode not searched: it only shifts chains)
equiv          pass    6 of 6, final netlist equal to the synthesized one with scan_en = 0
lvs            FAIL    198 shorts and 10 open nets, where the router left markers
coverage       pass    3 of 3
power          pass    4 of 4 (SRAM power from the estimates of the specification)
electrical     FAIL    139 pins over the 320 ps slew limit at SS, 6 at TT, worst 538 ps
parasitics     FAIL    10 of 117,411 nets without full parasitics, the open nets
slack          FAIL    setup -112 ps at SS in func, 38 of 36,908 endpoints; hold passes
corners        pass    11 of 11
ir             FAIL    VDD 3.36% (limit 3%), 23.5 mV at bank 1; VSS 2.13%
bench          pass    16 of 16
macros         pass    23 of 23
routing        FAIL    10 open nets and markers on 43 router rules
gatesim        pass    24 of 24, synthesized and final netlists from random starts and all ones
exceptions     pass    3 of 3
constrained    pass    19 of 19
clocks         FAIL    clock slew at TT 64.2 ps on 42 of 17,894 pins (limit 60)
sdc            pass    23 of 23
drc            FAIL    9 spacing rules on M2 to M7 and V4 to V6, 181 markers on 79 of 392 windows
mutants        pass    2 of 2
rtl            FAIL    3,849 of 16,884 registers differ in the random runs; 1,062 without a partner
goals          pass    3 of 3: capture 778, loop 46, RSSI latency 7
record         error   runs/signoff.csv has no row yet
=============  ======  =========================================================================

Every failure but the clock slew and the IR drop lies in one place: the channel between the I+N and report-queue SRAMs and under the filter-state SRAM, through which every route to the east strip passes (runs 11 to 23). The worst setup path, ``u_energy.result_restart`` to ``u_energy.fin_n[17]``, runs through a net there whose slew reaches 538 ps. The router's markers, the DRC deck's spacing markers (x 223 to 255 um, y 40 to 100 um), the shorts and opens that LVS and the parasitics check find, and most slew misses sit in the same channel. The fix lies in the floorplan: widen the channel or move the filter-state SRAM so that the east strip can be reached on more than one layer. It was not made in this session, because the outline and macro placement at RTL freeze should change only with a reviewed reason, and that review is the next step.

The rtl check compares the final netlist with the RTL register by register. It failed on the reduction's registers, which the synthesis script of commit ad69f9c renamed when it optimized across the kept units (``u_reduce.carry`` and ``u_reduce.h`` of the RTL against ``u_reduce.bin_total`` of the netlist). The equiv check of the same run, final netlist against that synthesized netlist, passed. The committed flat script keeps the RTL's register names, and its netlist is proved equal to the RTL by the equivalence checker in CI (run 05), so the rtl check is expected to pass once a flat netlist is routed.

Total power on the workload was 137.4 mW at TT, 105.1 mW of it the SRAM estimates of the specification, 7.2 mW the clock and 2.0 mW leakage.

The IR drop is taken with the block fed over its own 13 M9 pin shapes. The drop on VDD peaks at bank 1, in the north-west, farthest from a strap that the pins feed. Bump positions from the top level, or straps of M9 closer together in the residual field, are the two ways to take it under 3%.

The clock slew misses 60 ps at the typical corner by 4 ps on 42 pins. The tree is built with the library's slew limit; a slew target at the tree and larger leaf buffers are the fix.

The project's own checks passed on the same database: every chain shifts clean (2,226 or 2,227 flops on clk, 85 on ctrl_clk), no handshake output is unknown after reset, SLVT is 8.1% of 108,404 cells, utilization at the floorplan 53.95% (final 62.05%), and the port registers lie within 10.1 ps of the mean clock arrival at SS, 6.2 ps at TT and 4.3 ps at FF.
