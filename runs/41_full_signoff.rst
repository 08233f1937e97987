==========================================
Runs 39 to 43: whole sign-off on run 38
==========================================

Runs 39, 41, 42 and 43 judged the routed database of run 38 (commit bc92d33; final DEF sha256 438e365076e5), which the committed flow rebuilds from the committed flat synthesis netlist with no override. Run 40 was CI from a fresh clone of commit ed76189 with an empty HOME: 9 of 9 steps passed in 16 minutes. Run 47, CI from a fresh clone of commit 42f632b, the code of the release, passed 9 of 9 in 15 minutes.

Run 39 was stopped by hand after 13 minutes. The pending list still held the rows of run 24, and the command fails a pending row under which nothing fails (LVS had passed), so the run could not end in a pass. The list was emptied.

Run 41 ran every check at six cores in 49 minutes. The machine peaked at 40 GB in use while CI (run 40) ran beside it, and at 35 GB with the command alone. It passed 27 checks and failed one, rtl. Its figures were written to ``runs/signoff.csv`` (``--record``). The table below lists the main figures.

============  ======  ==========================================================================
Check         Result  Figure
============  ======  ==========================================================================
slack         pass    setup +36.1 ps at SS in func (``u_lane[4]`` product), hold +11.2 ps at FF
electrical    pass    worst slew 262 ps at SS (limit 320), worst load 35.0 fF (limit 46.1)
clocks        pass    clock slew at TT 35.8 ps (limit 60), port registers within 17.6 ps at SS
ir            pass    VDD 1.88% (13.2 mV at bank 3), VSS 1.87%, fed at the 28 supply pads
power         pass    136.7 mW at TT on the workload, all pins annotated
routing       pass    0 of 122,457 signal nets open, 0 router markers, 0 shorts
drc           pass    258 rules of the deck, no marker
lvs           pass    0 shorts, 0 opens
parasitics    pass    every loaded net has full parasitics at each corner
equiv         pass    final netlist equal to the synthesized one with ``scan_en`` at 0
gatesim       pass    24 of 24 runs on the synthesized and final netlists
goals         pass    capture 778, loop 46, RSSI latency 7; die 273.78 x 136.89 um, 37,478 um2
mutants       pass    29 of 30 (96.7%), control 18 of 20 (90%)
coverage      pass    lines 99.4%, branches 97.8%
rtl           FAIL    3,849 of 17,056 registers differ; 1,044 of the RTL without a partner
============  ======  ==========================================================================

The rtl check pairs the final netlist's registers with the RTL's by name. The 1,044 registers without a partner all lie in the reduction, in unpacked arrays of three dimensions: the check's elaboration of the RTL names them ``u_reduce.h[2][62]``, and the netlist, from the same RTL, ``u_reduce.h[2][3][14]``. The 3,849 that differ in its random runs are the registers that these feed (``u_reduce.carry``, ``u_reduce.g_partial`` and the selects), whose inputs the check then drives at random. The same 3,849 failed in run 24 on the older netlist, so the cause was not the older synthesis script, as that record supposed. The equivalence checker proves the synthesized netlist equal to the RTL, the reduction included (``make equiv``, CI step 6), and the equiv check of the same run proves the final netlist equal to the synthesized one. The reduction is therefore listed under ``[[retimed]]`` with that reason, as the command provides for registers that it cannot pair, and what they feed rests on its random runs.

Run 42 was started on the same database with that entry and stopped by hand within a minute, to be run again with the release bars as run 43. Run 43 ran the whole command with ``--release``, without ``--record``, so that the record check compares its figures with run 41's.

Run 49 rebuilt both databases from commit 15427c1, which moved the reading of the router's note of overflow after an incremental route into the tools folder, in folders of their own (``make finish`` and ``make eco-layout`` with other layout folders). The final DEF and netlist of the frozen design (sha256 438e365076e5 and 41283885113b) and the final DEF of the change (53835dd0fd90) came out byte for byte equal to those of runs 38 and 44, which runs 43 and 48 judged. The GDS files differ only in the time stamps of the library and cell records. Run 50, CI from a fresh clone of commit 15427c1, passed 9 of 9 in 15 minutes.
