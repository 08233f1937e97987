==================================
Rochlitz-NCM late change
==================================

The late change makes the beam energy sums saturate at 2^32 - 1 and gives the sticky bits and the record's SAT flag their meaning (Rochlitz-NCM specification, section 11). The frozen RTL, testbench, model and cases stay as they are, so that ``make`` still rebuilds the frozen database. This folder holds the change as patches, which ``eco.mk`` applies to a copy of the design in ``build/eco/tree``.

1 Files
=======

The files of this folder are listed below.

=====================  =================================================================
File                   Content
=====================  =================================================================
``rtl.patch``          Saturating sums and sticky bits in ``rtl/ncm_energy.sv``
``model.patch``        The same rule in the reference model, and its tests
``bench.patch``        The saturation case, the testbench's support for it, the run list
``eco.mk``             Make targets of the change, included by the top-level make file
``VERIFICATION.rst``   Verification of the change
=====================  =================================================================

The RTL patch changes only the update step of the accumulator's read-modify-write. It adds no register, port or pipeline stage, and every register keeps its name.

2 Targets
=========

The targets below run the project's own stages on the patched tree. The tools behind each stage are given in the tools README.

===============  ==========================================================  ===========================
Target           Action                                                      Results
===============  ==========================================================  ===========================
``eco-tree``     Copy ``rtl``, ``tb``, ``model``, ``macros``, ``tests`` and   ``build/eco/tree``
                 the design description, apply the patches, write the cases
``eco-synth``    Synthesis of the patched RTL by the ``synth`` target         ``build/eco/synth``
``eco-equiv``    That netlist against the patched RTL by the ``equiv``        ``build/eco/equiv``
                 target
``eco-sim``      Every bench run of the patched description by the ``sim``    ``build/eco/sim/runs``
                 target, or one with ``RUN=name``
===============  ==========================================================  ===========================

The tree is made again only when the content of a copied file, a patch or ``eco.mk`` changes, and each later stage keeps its own sums of its inputs, as in the frozen flow.

3 Tree
======

The patches are applied in the order ``rtl``, ``model``, ``bench``, with one level of path stripped and no fuzz. A patch that is missing is reported and left out. One that does not apply stops make with ``eco: eco/NAME.patch does not apply`` after the patch program's own output. When a patch changes the model or the case generator, the patched generator writes the cases of the tree again.

Two design descriptions are written. ``build/eco/tree/design.json`` names every copied file by its path from the project root (``build/eco/tree/rtl/...``), and synthesis and the equivalence check run on it from the project root. The testbench opens its case file by a path relative to the working folder, so the bench runs from inside the tree, on ``build/eco/sim/design.json``, whose paths are relative to the tree.

4 Failures seen
===============

Each check was run once on a bad input and failed, as listed below.

=============  ==========================================  ==============================================
Check          Bad input                                   Result
=============  ==========================================  ==============================================
``eco-equiv``  Netlist of the frozen RTL                   ``NOT PROVED``, the equivalence checker gave
                                                           no proof (exit 2), and make stopped
``eco-equiv``  Patched netlist with the data input of      ``NOT PROVED``, exit 2 as above, and make
               ``u_energy.sss_word[63]`` tied to its own   stopped
               inverted output
``eco-tree``   ``bench.patch`` with one context line       The patch program's ``Hunk #1 FAILED``, then
               changed, in a copy of the repository        the message that the patch does not apply,
                                                           and make stopped
``eco-sim``    Frozen ``ncm_energy.sv`` put into the tree  ``BENCH FAIL``, 10 checks of the saturation
               of a copy of the repository, with           case failed, and make stopped
               ``RUN=period_saturation``
=============  ==========================================  ==============================================

The two equivalence runs used the commands below, each with its own job folder so that the proof of the patched netlist is kept. The second netlist was the patched one with that single pin moved.

::

    make eco-equiv ECO_EQUIV_NETLIST=build/synth/rochlitz_ncm.v ECO_EQUIV_DIR=build/eco/equiv-frozen
    make eco-equiv ECO_EQUIV_NETLIST=build/eco/mutant/rochlitz_ncm.v ECO_EQUIV_DIR=build/eco/equiv-mutant

5 Revision 2
============

Revision 2 adds the flag REPORT_STALL in STATUS bit 3 and changes the ID to 0x4E434D02. The flag is set in every ``clk`` cycle in which the filter waits at its record write for room in the report queue, and a write of 1 to bit 3 clears it. A set in the cycle of the clearing write wins. A core reset clears the flag and a control reset leaves it. Bits 2:0 of STATUS keep their meaning and bits 31:4 read 0.

5.1 Files
---------

The patches of revision 2 apply after the three of the late change, in the order listed below, to a tree of their own in ``build/metal/tree``.

===========================  ===============================================================
File                         Content
===========================  ===============================================================
``revision2_rtl.patch``      The filter's hold as ``report_stall``, the flag in
                             ``rtl/ncm_regs.sv``, and the new ID
``revision2_model.patch``    The flag and the ID in the reference model, seven new tests,
                             and the ``report_stall`` case of the generator
``revision2_bench.patch``    The run list, and a check that STATUS bits 31:4 read 0 at
                             every drain
``revision2_checks.patch``   The ``stall_release`` case of the generator and its test,
                             the testbench top ``tb/ncm_release_tb.sv``, and the run list
                             and bench top that take them
===========================  ===============================================================

The model cannot tell the exact cycle in which the filter starts to wait. It takes a hold as possible once the records written with ``rpt_ready`` low pass 28, and as certain in a capture whose passes stall. A read of bit 3 is checked only where no hold can start or end, and no clear can land, within the model's margins of its access. The sign-off bench check allows twelve runs, so the case runs after ``registers``, and the case of section 5.4 after it, in the run ``test=registers,report_stall,stall_release``. Of the frozen case files only ``registers`` and ``core_reset`` change, in their reads of the ID.

5.2 Targets
-----------

The targets below run the project's own stages on the tree of revision 2, as those of section 2 do for the late change.

=================  ======================================================  ============================
Target             Action                                                  Results
=================  ======================================================  ============================
``metal-tree``     Copy the sources, apply the seven patches, write the    ``build/metal/tree``
                   cases
``metal-synth``    Synthesis of the tree's RTL by the ``synth`` target     ``build/metal/synth``
``metal-equiv``    That netlist, or ``METAL_EQUIV_NETLIST``, against the   ``build/metal/equiv``, or
                   tree's RTL by the ``equiv`` target                      ``METAL_EQUIV_DIR``
``metal-sim``      Every bench run of the tree by the ``sim`` target, or   ``build/metal/sim/runs``
                   one with ``RUN=name``
=================  ======================================================  ============================

5.3 Report stall case
---------------------

The case writes 18 cells of carrier 4 and holds the filter with two period-ending captures (36 records) while ``rpt_ready`` is 0. Its steps and the STATUS values it expects are listed below. Bits 2:1 are left out of the reads taken while a capture is held, and every other read checks all 32 bits.

====  ==============================================================  ==============
Step  Action                                                          STATUS
====  ==============================================================  ==============
1     First access after the core reset that starts the case, and an  0x00000001
      ID read
2     Writes of 0 and of 0xFFFFFFF7                                   0x00000001,
                                                                      then 0
3     Filter held on beams 0 and 1                                    0x00000008
4     Write of 0x8 while the filter is still held                     0x00000008
5     ``rpt_ready`` back at 1, drain                                  0x00000008
6     Writes of 0 and 0xFFFFFFF7 to STATUS and of 0xFFFFFFFF to ID    0x00000008
      and to 0x024
7     First access after a control reset of 4 cycles                  0x00000008
8     Write of 0x8                                                    0
9     Filter held on beams 2 and 3, then the first access after a     0x00000008,
      core reset of 8 cycles taken during the hold, and an ID read    then
                                                                      0x00000001
10    Cell list written again, filter held on beams 0 and 1, drain,   0x00000009,
      write of 0x9                                                    then 0
11    One capture with ``rpt_ready`` at 1, drain, loop lengths        0
====  ==============================================================  ==============

The filter is held for many cycles after the write of step 4, so a flag whose clear wins is set again before the read of that step. The priority of the set over the clear is checked by the case of section 5.4.

5.4 Release case
----------------

The case ``stall_release`` writes 18 cells of carrier 4 and runs two trials. In each trial the filter is held by two period-ending captures with ``rpt_ready`` at 0, STATUS reads 0x8 with bits 2:1 left out, and a write of 0x8 follows after 100 idle ``clk`` cycles. The bench top of revision 2, ``ncm_release_tb``, holds the testbench ``ncm_tb`` as its instance ``tb`` and raises ``rpt_ready`` during that write, through the testbench's ready pattern, at a cycle that it computes from the write's request. In the first trial the filter's last held cycle is the cycle before the one in which the write lands, and in the second it is the same cycle. After the drain, STATUS is read, cleared and read again. A capture with ``rpt_ready`` at 1 and the read of LAST_CAPTURE_CYCLES close the case. The expected reads are listed below.

=====  ===========================  ==============  ===================
Trial  Last held cycle              STATUS, set     STATUS, clear wins
                                    wins
=====  ===========================  ==============  ===================
1      One before the write lands   0               0
2      The cycle the write lands    0x00000008      0
=====  ===========================  ==============  ===================

The bench top counts ``clk`` edges from edge 0, the first ``clk`` edge after the ``ctrl_clk`` edge that forwards the request. An edge at the same time as that ``ctrl_clk`` edge takes the old request and is not edge 0. The events of the second trial are listed below, and in the first trial every event of the report path comes one edge earlier.

===================================================  =========================================
Event                                                ``clk`` edge or cycle
===================================================  =========================================
Request registered in ``ctrl_clk``                   First ``ctrl_clk`` edge after ``reg_req``
                                                     rises
Request forwarded                                    Second ``ctrl_clk`` edge
First synchronizer flop set                          Edge 0
Access started, then issued                          Edges 1 and 2
Write lands                                          Cycle ending at edge 3
``rpt_ready`` raised                                 Falling edge before edge 1
First and second beat taken                          Edges 1 and 2
Room for a record, from 58 beats counted             Edge 3
Last held cycle                                      Cycle ending at edge 3
===================================================  =========================================

The request is forwarded at the second edge only when the acknowledge has been low for three ``ctrl_clk`` cycles, so the bench top requires the port to be idle for 16 ``ctrl_clk`` cycles before the request. The hold starts with 60 beats counted (30 records), and a beat leaves the count in the cycle after it is taken, so two beats must leave before the filter has room. The bench top takes both clock periods from their edges, so the edges follow the ``clk`` period that the testbench is given. It fails the run through the testbench's error count when the port was not idle, when ``rpt_ready`` was not 0 from the request to the release, when no beat is taken at either edge, or when the case has a third trial.

The model keeps the filter held until the ready line after the write, so it gives 0x8 for both trials. The read of the first trial is therefore a range read of bits 15:0 from 0 to 0, which the model does not check. The model's test ``test_stall_release_is_exercised`` checks the order of the trials against that of the bench top and the commands around each write. The release is not bound into the testbench with ``bind``, because sign-off's design check counts every ``bind`` as the bench reaching inside the design.

5.5 Failures seen
-----------------

The run ``test=registers,report_stall`` passed on the tree of revision 2 together with the other eleven, and the model's 62 tests passed there. With the release case the run is ``test=registers,report_stall,stall_release``. It passes in the simulator with the other eleven (``make metal-sim``) and in the sign-off design and bench checks (14 of 14 and 16 of 16 items), and the model's 63 tests pass. The sign-off gate-level check passes 24 of 24 items on the netlists of synthesis and of the routed database of revision 2, with both trials timed in every start, and the run passes in four states. The sign-off coverage and mutant checks give lines 99.4% and branches 98.0%, and 30 of 30 mutants and 18 of 20 in control logic caught, with no mutant drawn in the flag's logic. At a ``clk`` period of 0.833 ns the run passes as well.

Each bad input below was put into a copy of the repository made from the committed tree with this folder's files, and the run failed or passed as listed. The first three rows were run before the release case was added, with ``RUN=registers_report_stall``, and the last row with both runs.

==========================================  ==========================================================
Bad input                                   Result of ``metal-sim``
==========================================  ==========================================================
No ``revision2_rtl.patch``, so the RTL of   ``BENCH FAIL``, the limit of 10 checks reached at line
the late change                             3117 of the case. The ID read 0x4E434D01 three times, and
                                            bit 3 read 0 in the seven reads of steps 3 to 7 and of
                                            the second hold.
Flag also cleared by the control reset      ``BENCH FAIL``, 1 check, STATUS read 0 in step 7
Flag set whenever the queue has no room     ``BENCH FAIL``, 4 checks, STATUS read 0x9 and 0x8 in
                                            steps 1 and 2 and after the core reset, since the room
                                            signal is 0 in the first cycle after a reset
Clear taking priority over the set          ``BENCH PASS`` without the release case. With it,
                                            ``BENCH FAIL``, 1 check, STATUS read 0 after the second
                                            trial (case line 3104). The sign-off bench check of the
                                            copy failed at the same read (15 of 16 items), and so
                                            did the run at 0.833 ns.
==========================================  ==========================================================

The runs used the commands below, the first on the working tree and the others in the copy after the RTL patch was removed or edited.

::

    make metal-sim
    make metal-sim RUN=registers_report_stall
    make metal-sim RUN=registers_report_stall_stall_release

The checks of the release case were seen to fail on the bad inputs below, each run alone (``+test=stall_release``) in the simulator on a copy of the tree.

==========================================  ==========================================================
Bad input                                   Result
==========================================  ==========================================================
Bench top releasing the first trial one     ``BENCH FAIL``, 1 check, STATUS bits 15:0 read 8 in the
cycle late, as in the second                range read of the first trial (case line 1572)
1 idle cycle in place of 100 before the     ``BENCH FAIL``, 2 checks, the bench top found 1 idle
first write                                 ``ctrl_clk`` cycle, and the range read gave 8
Bench top raising ``rpt_ready`` at the      ``BENCH FAIL``, the limit of 10 checks reached, with
request                                     ``rpt_ready`` high before the release
Bench top leaving ``rpt_ready`` at 0        ``BENCH FAIL``, 5 checks, no beat taken at either edge
                                            in both trials, and the range read gave 8
Case with a third trial                     ``BENCH FAIL``, 1 check, a clear beyond the two trials
==========================================  ==========================================================

With the generator's trials in the other order, ``test_stall_release_is_exercised`` failed, since the order of the bench top is that of the table above.

Each of six faults made by hand in the model failed its tests, as listed below. These were made before the release case was added.

======================================  ==============
Fault in the model                      Tests failed
======================================  ==============
Clear wins over a held filter           1
Core reset keeps the flag               2
Control reset clears the flag           2
Any write to STATUS clears the flag     1
Hold certain from the 29th record       1
ID of the late change                   3
======================================  ==============
