===========================================
Run 05: function checks and CI at 35099e9
===========================================

CI ran from a fresh clone of commit 35099e9 with an empty HOME, in 25 minutes, and ended 9 passed, 0 failed. Its sign-off part ran lock, design, bench, mutants and coverage. The figures are listed below.

================================  =================  =====================
Figure                            Limit              Run 05
================================  =================  =====================
Bench runs passed                 all                12 of 12
16-cell capture, cycles           at most 799        778
Loop interval, cycles             at most 46         46
RSSI latency, cycles              at most 7          7
Lines covered                     at least 90%       99.4% (1,268 of 1,276)
Branches covered                  at least 90%       97.8% (539 of 551)
Mutants caught, all modules       at least 85%       96.7% (29 of 30)
Mutants caught, control logic     at least 70%       90% (18 of 20)
================================  =================  =====================

The first mutation run (before commit a6e58fb) caught 24 of 30 and 14 of 20. The tests added for the survivors are named in that commit. Three survivors remain, each for a reason found by simulation:

- ``u_energy.sss_sticky`` stuck at 0. The frozen design writes the sticky bits as 0, so no input can set one. The late change gives them a meaning, and its bench will test them.
- ``~reg_ack`` stuck at 1 in the load of ``reg_rdata``. The core clears its read data at most 2.8 ns after the request falls, and ``reg_ack`` falls on the next ``ctrl_clk`` edge, so the mutant's reload lands on the edge at which ``reg_ack`` falls. The interface does not define ``reg_rdata`` after the acknowledge falls.
- ``last_3`` stuck at 1 in the symbol RSSI register. It changes ``rssi_data`` only in cycles where ``rssi_valid`` is 0, which the interface leaves undefined.

The other CI steps passed: the model's tests (44), the placement flow, the checks of constraints, macros and supplies before routing with both bad constraint sets rejected, equivalence of the placed netlist with the RTL (about a minute), the early sign-off of the placed layout (sdc 23 of 23, constrained 19 of 19), and the floorplan check (98 of 98) with the bad floorplan rejected.
