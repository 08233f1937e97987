======================================================================
Runs 77 to 90: spare cells, revision 2 on spares, release 1.3
======================================================================

Release 1.3 puts spare cells into the base layers of the frozen layout, carries the late change onto that layout again, and lands revision 2 (STATUS.REPORT_STALL and ID 0x4E434D02) as a metal-only change on the late change's routed database. RTL, constraints, testbench, outline, pins, pin order, macro placement, power grid and locked limits of the frozen design are those of release 1.2 (floorplan DEF unchanged). Every layout run used eight threads for placement and four for the other stages.

1 Spare cells
=============

``flow/spares.tcl`` runs in the placement stage after global placement. Runs 77a to 77c tried it three ways, judged by the reach rule on the clock tree stage's legalized DEF (the floorplan check):

=====  ===============================================  ========  ========  ======================================
Run    Grid                                             Clusters  Area um2  Result
=====  ===============================================  ========  ========  ======================================
77a    Square, 18 um, reach sampled on every fourth     98        135.7     697 cells beyond 20 um at the north
       row piece                                                            edge: the sampling skipped the row
                                                                            pieces of the north band
77b    Square, 18 um, every fourth row height           132       182.8     reach met, 1.2% of the cells' area
77c    Staggered, 18 um rows, 36 um along a row         114       157.9     66 added clusters, 15 of them piled in
                                                                            one bank pin channel
78     Staggered, narrow pin channels take 45 um        80        110.8     reach met, 0.75%
=====  ===============================================  ========  ========  ======================================

A reach measured as x plus y covers a square turned by 45 degrees, so a staggered grid serves with half the clusters of an upright one (48 grid points against 89). In run 77c the sampled points beside the banks' pin strips in the lane 1 to 2 and lane 5 to 6 channels had a free slot only just within reach, above the banks, so each added cluster covered little more than its own point. Those channels have 4.0 um free beside the two 8 um strips, and the SSS to I+N channel 2.06 um, less than a cluster's 5.13 um. Run 78 finds these six channel sides from the geometry, as the floorplan check does, and gives them the 45 um reach.

The release layout (run 81) has the spare cells of run 78. The floorplan check reads:

::

    pass  spare-mix      80 clusters, 0 off the mix, cells flop 80, inv 160, buf 80, nand 160, nor 160, aoi 80, oai 80, xor 80, tie 80 (placed.def)
          spare-area     80 clusters of 5.13 um width, 110.8 um2 of spare cells, 0.75 % of the 14741.6 um2 of standard cells without spares and taps
    pass  spare-fixed    960 of 960 spare cells FIXED (cts.def)
    pass  spare-keepout  0 of 960 spare cells in a macro halo (1.08 um) or SRAM pin strip (8.0 um) (placed.def)
    pass  spare-reach    0 of 92102 cells beyond 20.0 um, worst _104126_ at (250.48, 47.39) in east, 18.36 um from spare_25 (cts.def)
    pass  spare-reach    0 of 6633 cells in narrow pin channels beyond 45.0 um, worst _141353_ at (56.92, 7.43) in the pin channel east of u_lane[5].u_lane.u_bank.u_macro, residual, 41.34 um from spare_63 (cts.def)
    pass  spare-ties     1760 gate inputs and flop D pins on their cluster's tie net, 0 not (cts.def)
    pass  spare-scan     0 of 80 spare flops off the scan chains

Read on the routed DEF, fill included, the worst cell lies 19.36 um from a cluster. Tie-fanout repair left the 80 held tie nets of up to 22 loads as they were, and no repair touched a spare cell. All 80 spare flops are on ``clk``: two clusters stand in the register port's front end, 1.0 and 1.7 um from a ``ctrl_clk`` register, but 0.7 and 0.8 um from a ``clk`` register, which the rule of the nearest register gives them. The chains hold 2,236 or 2,237 flops on ``clk`` and 85 on ``ctrl_clk``.

``make check-floorplan-spare-bad`` takes the clock tree stage's DEF without the cluster whose loss leaves most cells beyond reach (spare_29, at the reduction in the center). In CI (run 89) it printed:

::

    FAIL  chain-count    chain 4: 1648 flops from scan_in to no scan_out
    FAIL  chain-count    17386 of 17973 scan flops on a chain
    FAIL  chain-balance  chains on clk hold 2236 2236 2236 2236 1648 2236 2236 2237 flops
    FAIL  spare-reach    2136 of 92102 cells beyond 20.0 um, worst _127930_ at (119.12, 77.09) in center, 35.34 um from spare_22 (cts_spare_bad.def)
    FAIL  spare-scan     1 of 79 spare flops off the scan chains, such as spare_22_flop0

The chain through the missing flop breaks there, so chain-count and chain-balance fail with spare-reach and spare-scan, the four that the target expects.

2 Hold buffers with spare cells
===============================

The first layout with the spares (run 78) held 2,560 hold buffers, 14% over release 1.2's 2,241, against a bound of 10%. The census put the growth at flop D pins (923 to 1,096, 73 of them at ``u_lane[6].bank_wdata`` and ``bank_waddr``), SRAM pins (7 to 48) and SI pins (1,295 to 1,384, with the 80 spare flops in the chains). A hold path into ``u_lane[6].u_lane.bank_wdata[12]`` showed the cause: the lane's write gate took the clock about 50 ps after the capture slot's gate that launches into it. Measured at the end of the clock tree stage, 60 gated branches lay 10 to 21 ps after the free registers' mean at FF, where release 1.2 had them between -12 and +10 ps.

===  ============================================  =======  ==========  ========  =========  ======  ======
Run  Change                                        Hold     On scan SI  On SRAM   Cell area  Setup   Hold
                                                   buffers  pins        pins      um2        at SS   at FF
                                                                                             (flow)  (flow)
===  ============================================  =======  ==========  ========  =========  ======  ======
68   Release 1.2                                   2,241    1,295       7         15,235.4   +34.1   +1.6
78   Spare cells                                   2,560    1,384       48        15,374.9   +24.5   +3.1
79   SRAM lead tolerance 5 ps in place of 10       2,943    1,505       7         15,399.1   +31.9   +9.2
80   Late gated branches fed from higher up, one   2,511    1,416       51        15,376.3   +29.8   +5.6
     round after the SRAM clock buffers
81   The same in two rounds (release layout)       2,430    1,430       57        15,351.3   +32.1   +5.4
===  ============================================  =======  ==========  ========  =========  ======  ======

Cell areas are sign-off's set (tie cells included), from the final netlist. Run 79 removed the SRAM pins' buffers but moved three SRAM feeds far up the tree, and 251 buffers appeared at output ports. A first form of run 80, which measured the gates right after the tree and before the SRAM buffers, found them within -5.1 and +4.5 ps and moved none: the lateness comes with the SRAM clock buffers that load the nets they hang on. Run 80 measures after those buffers and moved 36 gates, but each move loads the net above, and the branches ended between -9.9 and +29.9 ps. Run 81 measures again and moves once more (43 moves, branches between -9.9 and +17.9 ps).

Run 81 meets the bound on all hold buffers (2,430, +8.4%) and misses the one on SI pins by 6 (1,430 against 1,424, +10.4%); run 78 met the SI bound (+6.9%) and missed the other. The three attempts are listed in ``signoff/pending``. The SI growth follows from the spare flops, which sit in the chains at cluster places away from their leaf's other registers: the SI links with a hold buffer between two leaves rose from 747 to 822, inside one leaf from 337 to 390.

3 Late change
=============

The late change's scripted stage ran unchanged on run 81's frozen layout. The cone script found the same 259 changed registers, 974 old cone cells and 1,139 new ones. The stage added 1,143 cells (4 of repair), removed 967, moved none and rerouted 1,492 nets, with no overflow and no router violation. It used no spare cell: the 960 spare cells stand in the changed DEF with the same masters, places and FIXED status, and none of them was touched.

4 Revision 2 on spare cells
===========================

``eco/revision2_patch.v`` gives revision 2 as 37 gates of the spare masters between register QN pins (the address, request, abandon, issue and acknowledge registers of the register port, the filter's busy and step, the report queue's room and the core reset) and the D pins of ``core_rdata[0]``, ``[1]`` and ``[3]`` and of a spare flop on ``clk``. ``flow/metal.tcl`` places each gate on the nearest free spare of its master to the pins it meets.

The first form (run 77d, on the late change of run 77a's layout) ended each changed read bit with an inverter and an OAI22, and the read path of ``core_rdata[3]`` came to +3.6 ps by the flow:

::

      53.6 1053.6 ^ _135851_/Y (AO32x1_ASAP7_75t_L)        old read multiplexer
      51.6 1105.2 v spare_83_inv1/Y (INVx1_ASAP7_75t_L)
      59.2 1164.5 ^ spare_84_oai0/Y (OAI22x1_ASAP7_75t_L)
                 1165.4 ^ u_regs.core_rdata[3]$_DFFE_PP_/D
       3.6   slack (MET)

The old logic loads bits 1:0 as 01 for ID and bit 3 as 0 for STATUS, so each new bit is the old D value through one XOR2 with the new condition. The XOR2s stand next to the registers, and the new logic has +56.9 ps of setup and +46.7 ps of hold by the flow in run 81.

The spares that revision 2 uses in run 81 are listed below (``metal_spares.txt``), with the distance from each gate's anchor, the mean of the pins it meets.

::

    flag register  spare_42_flop0

    gate               master                 spare              distance um
    u_pair45           NAND2x1_ASAP7_75t_L    spare_45_nand0          9.3
    u_pair67           NAND2x1_ASAP7_75t_L    spare_45_nand1          2.2
    u_pair89           NAND2x1_ASAP7_75t_L    spare_78_nand1         19.1
    u_pair1011         NAND2x1_ASAP7_75t_L    spare_79_nand0         21.1
    u_low              NOR2x1_ASAP7_75t_L     spare_45_nor0           6.8
    u_high             NOR2x1_ASAP7_75t_L     spare_45_nor1           9.4
    u_upper            NAND2x1_ASAP7_75t_L    spare_79_nand1         19.4
    u_finishing        NAND2x1_ASAP7_75t_L    spare_42_nand0         12.8
    u_abandon          NAND2x1_ASAP7_75t_L    spare_42_nand1         13.7
    u_accepted         NOR2x1_ASAP7_75t_L     spare_79_nor0          21.8
    u_load_n           NAND2x1_ASAP7_75t_L    spare_41_nand1         28.1
    u_load             NOR2x1_ASAP7_75t_L     spare_79_nor1          19.3
    u_addr3            INVx1_ASAP7_75t_L      spare_45_inv0           7.3
    u_addr2            INVx1_ASAP7_75t_L      spare_45_inv1           7.3
    u_id_low           NOR2x1_ASAP7_75t_L     spare_42_nor0          28.8
    u_status_low       NOR2x1_ASAP7_75t_L     spare_41_nor1          28.7
    u_status_n         NAND2x1_ASAP7_75t_L    spare_36_nand1         29.7
    u_load_id_n        NAND2x1_ASAP7_75t_L    spare_41_nand0         31.4
    u_load_id          INVx1_ASAP7_75t_L      spare_79_inv0          11.8
    u_rdata0_new       XOR2x1_ASAP7_75t_L     spare_45_xor0           0.5
    u_rdata1_new       XOR2x1_ASAP7_75t_L     spare_79_xor0          13.7
    u_load_status      NAND2x1_ASAP7_75t_L    spare_36_nand0         30.7
    u_flag_late        BUFx2_ASAP7_75t_L      spare_42_buf0           3.0
    u_status_flag      NOR2x1_ASAP7_75t_L     spare_42_nor1          21.9
    u_rdata3_new       XOR2x1_ASAP7_75t_L     spare_78_xor0          29.2
    u_busy_step3       NOR2x1_ASAP7_75t_L     spare_25_nor1           3.1
    u_step1_step0      NOR2x1_ASAP7_75t_L     spare_25_nor0           4.6
    u_step2_room       NAND2x1_ASAP7_75t_L    spare_25_nand0          7.9
    u_step             NAND2x1_ASAP7_75t_L    spare_25_nand1          7.8
    u_stall            NOR2x1_ASAP7_75t_L     spare_24_nor1          15.4
    u_write_now        NOR2x1_ASAP7_75t_L     spare_41_nor0          27.3
    u_upper_bit3       NOR2x1_ASAP7_75t_L     spare_78_nor1          29.8
    u_write_bit3       NAND2x1_ASAP7_75t_L    spare_78_nand0         40.0
    u_clear            NOR2x1_ASAP7_75t_L     spare_36_nor1          28.9
    u_keep             NOR2x1_ASAP7_75t_L     spare_37_nor0          21.2
    u_flag_n           OAI22x1_ASAP7_75t_L    spare_31_oai0          12.3
    u_flag_next        INVx1_ASAP7_75t_L      spare_37_inv0           5.3

Ten clusters give the 37 gates and the flag register. The stage added, removed, moved and resized no cell (it stops if one changed), touched 75 nets (``metal_nets.txt``) and gave only those to the router. ``flow/wire_changes.py`` compares the DEFs (``metal_wires.txt``): 37 nets added, 42 with other wires, special nets unchanged, and wires changed on V1 to V6 and M1 to M7. V7, M8, V8 and M9 are unchanged and held by the configuration. Of the 42, 38 are touched nets (the QN nets read, the old D nets, ten spare tie nets and the flag flop's QN net). The other four were not given to the router, but its detailed route moved short pieces of them beside the new wires: ``_019543_`` and ``_019579_`` an M2 patch and an M1 to M3 access by 36 nm, ``net3795`` its pin access, and ``_037825_`` one M5 segment of 7 um, replaced by an M3 and M4 jog. This is against the rule that only touched nets are rerouted, and stays open: the stage does not yet compare the untouched nets' wires before it writes the database.

The equivalence checker proved the routed netlist equal to the revision 2 RTL only with the flag's spare flop named as ``u_regs.report_stall_flag`` in the job's copy of the netlist. Without that it found no partner for the flop and gave no answer (exit 2).

5 Databases and sign-off
========================

Run 81 built the three databases from the flow of commit 3dec757. Later commits up to c2103ab only moved shared procedures between scripts, and each rebuild gave the same DEFs. Runs 82 and 83 ran the whole sign-off command with ``--record`` at six cores on the frozen database and the late change, both SIGNOFF PASS, and wrote ``runs/signoff.csv``. Run 84, the same on revision 2, ran beside run 83 and ended with the machine before it wrote a record.

Run 85 rebuilt everything on a new machine from an empty build folder at commit 77ae5ba in 10 minutes: synthesis netlist 7719ab34ac25, frozen DEF ac32d9330c5f, change DEF 62740a47e1ef and revision 2 DEF 4a9331c2b6ed, all equal to run 81's. The equivalence checker proved the synthesized netlist, the clock tree stage's netlist, the late change's routed netlist and revision 2's routed netlist equal to their RTL. Run 87 wrote the hand-off views of the three databases (``make views eco-views metal-views``), whose LEF views are byte for byte the same.

Run 88 was the first release run: ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 77ae5ba beside the locked limits, with an empty HOME. It rebuilt the three databases with the same hashes in 96 minutes and judged each with the release bars:

::

    SIGNOFF PASS rochlitz_ncm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rochlitz_ncm_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Revision 2 failed only the record check, which read:

::

    error run: runs/signoff.csv has no row for rochlitz_ncm_metal: run once with --record, and commit it

Run 84 had not written that row. The project's own checks passed on each netlist: nine chains with 0 wrong bits, the four-state reset check and the targets table (8 of 8 on each). The main figures of run 88 are below.

==================================  ============  ============  ============
Figure                              Frozen        Late change   Revision 2
==================================  ============  ============  ============
Setup at SS, ps                     +40.1         +40.1         +40.1
Hold at SS, TT and FF, ps           +15.9, +6.6,  +14.5, +7.7,  +14.9, +6.6,
                                    +1.0          +0.9          +0.9
Port register skew at SS, ps        25.8          25.7          25.7
Clock slew at TT, ps                36.8          36.8          36.8
Placed cells                        100,671       100,847       100,847
Cell area, um2                      15,351.3      15,370.8      15,370.8
Wire length, um                     709,167       715,925       717,418
Static IR drop VDD, VSS             1.89%, 1.87%  1.89%, 1.87%  1.89%, 1.87%
Power at TT, mW                     136.37        136.37        136.38
Mutants, all and control            96.7%, 90%    100%, 90%     100%, 90%
Line and branch coverage            99.4%, 97.8%  99.4%, 98.0%  99.4%, 98.0%
==================================  ============  ============  ============

The worst hold path at FF of the frozen design runs from ``scan_in[1]`` into the SI pin of ``u_seqgen.store_a[15][10]``, +1.0 ps.

Run 86 ran the whole command with ``--record`` on revision 2 after run 88, at six cores, in 36 minutes, and ended with SIGNOFF PASS for ``rochlitz_ncm_metal`` (29 checks passed, record not applicable) with the figures of the table, and its rows went into ``runs/signoff.csv``. Run 91 is the release run again, from a clean clone of commit 25219b4, which holds them, in 96 minutes:

::

    SIGNOFF PASS rochlitz_ncm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rochlitz_ncm_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its DEFs have the hashes of run 85, every sign-off figure but the RTL simulation time equals run 88's, and the own checks passed 8 of 8 on each netlist. CI from a fresh clone of 25219b4 (run 92) passed 15 of 15 steps in 15 minutes beside it. CI from a fresh clone of 77ae5ba with an empty HOME (run 89) passed 15 of 15 steps in 13 minutes, beside runs 85 and 88. Run 90 rebuilt release 1.2 from a clean clone of its commit ebfe768: frozen DEF 7d884d096fb6 and change DEF 4428f76dbd68, as in its release run 73.

The hold buffer census of the late change (``runs/census/release_1_3_change.txt``) uses run 88's power table: 2,400 hold buffers, 1,430 of them on scan SI pins, and 15,336.8 um2 of standard cells. ``make pad-currents`` on run 88's drop solution gives each rail about 195 mA over its 14 pads, up to 28.6 mA (VDD) and 29.8 mA (VSS).

6 Not done and open
===================

- The SI hold buffer bound is missed by 6 (section 2). It stands in ``signoff/pending`` as a row of the project's own (``hold-census-si``). Run 93, the frozen design's whole sign-off with ``--release`` and that row in place, ended with SIGNOFF PASS (29 checks), so the row does not hold the release bars back.
- Four untouched nets have changed wires in revision 2 (section 4).
- The two clusters in the register port's front end have their spare flops on ``clk`` (section 1), so a later fix of ``ctrl_clk`` logic has no spare flop of its clock.
- The floorplan check's chain trace is used on the clock tree stage's DEF. Run on run 85's routed DEF, it loses chain 3 after 738 flops (16,476 of 17,974 flops traced, 4 spare flops among those missed), while the scan shift simulation of the routed netlist passes all nine chains. The cause was not found.
