===================================================
Rochlitz-NCM late change: verification of the sums
===================================================

The late change makes the energy sums S, D, N and R saturate at 2^32 - 1 and gives the sticky bits and SAT their meaning (specification, section 11). It is verified by new tests of the reference model and by one new bench case, ``saturation``, whose expected records come from the patched model. The model patch holds the saturation rule, and the bench patch holds the case, the testbench's support for it and the run list. Runs E1 to E7 were taken on the tree that the RTL patch of commit 284bf4c and the model and bench patches of commit 1679e78 give. Runs E8 to E15 were taken with the same RTL patch and the model and bench patches of commit f930958, which add the period of section 2.3 in which S saturates alone.

1 Model
=======

The model clamps each sum with ``saturating_add``, which also returns whether the unclamped sum did not fit 32 bits. ``accumulate`` ORs those flags into the old sticky bits, S, N and R into the SSS-energy word's bit and D into the DMRS-energy word's bit. A period starts from an empty ``EnergySums``, so the bits clear wherever the sums do, and the record's SAT is the OR of the two bits of the sums that end the period.

The new tests are listed below.

==============================================  ==============================================================
Test                                            Checks
==============================================  ==============================================================
``test_saturation_boundary``                    2^32 - 1 reached exactly, or plus 0, is no saturation, and one
                                                more is
``test_each_sum_sets_its_sticky_bit``           S, N and R set the SSS-energy bit and D the DMRS-energy bit,
                                                each alone, at the boundary and one past it (4 cases)
``test_sticky_bits_hold_over_the_period``       A set bit holds over adds of 0, and a sum at exactly
                                                2^32 - 1 sets none
``test_largest_inputs_never_saturate_one_add``  The largest addends do not saturate an add to zero, and two
                                                full-scale captures saturate R alone
``test_period_start_clears_the_sticky_bits``    The four rows of the pending period-end table, and a
                                                saturation in the period-end update itself
``test_measurements_of_clamped_sums``           Measurements of section 6.1 from sums at 2^32 - 1
``test_s_saturates_alone``                      RB 4 and 15 of the SSS at full scale and RB 5 at 11,264 leave
                                                every sum below 2^32 - 1 for 120 captures, and S alone
                                                saturates in capture 121
``test_saturation_is_exercised``                The case ends periods with SAT 1 on two beams and with SAT 0,
                                                and the S-alone period with SAT 1 for entry 12 and 0 for
                                                entry 13
==============================================  ==============================================================

``test_accumulate_cell_table`` now expects a clamped S with its bit set where it expected a wrapped S, and ``test_record_round_trip`` packs random SAT values. The model's tests went from 44 to 54 with the first patches and to 55 with ``test_s_saturates_alone``, and all pass with the patches applied (E8). Each of three faults made by hand in the model failed tests, as listed below.

=======================================  ==============
Fault in the model                       Tests failed
=======================================  ==============
Saturation taken at exactly 2^32 - 1     6
Old sticky bit not ORed in               1
Pending restart keeps the old bits       1
=======================================  ==============

2 Bench
=======

2.1 Run list
------------

The sign-off bench check allows twelve runs, and the frozen design lists twelve. The new case therefore runs in the run ``test=period,saturation``, after the period case. The testbench takes a comma-separated list in ``+test``. Once every beat and word that a case expects has arrived, the next case starts after a core reset of 24 cycles, with ``rpt_ready`` at 1 and pacing off. The model writes each case from reset, so the expected beats of the frozen cases are the same, and the model's test that every run has a case reads each name of the list. The patched generator writes the eleven frozen case files unchanged. Two bad lists were seen to fail: one whose first case expects a beat that never comes, which fails before the next case starts, and one that names a missing case file.

2.2 Saturation case
-------------------

Entries 12 and 13 (PCI 246 and 762) sit on carrier 3 with shift 2, and DETECT_THRESHOLD is 0xFFFFFFFF, so no cell is cancelled and N takes the whole residual. A full-scale capture has every RE at +-32767, the kept REs in phase with entry 12's references for the capture's beam. The addends of entry 12 in one full-scale capture are listed below.

========  ===============  ==========================
Sum       Addend           First saturating capture
========  ===============  ==========================
S         201,293,825      22
D         167,749,632      26
N         284,146,752      16
R         3,019,714,562    2
========  ===============  ==========================

The sections of the case are listed below, in the order in which they run. Every capture measures both entries, so each period gives two records.

====  ==================================================================  ========
Beam  Captures                                                            SAT
====  ==================================================================  ========
4     121 with RB 4, 5 and 15 of the SSS only, S of entry 12 alone        1, 0
      saturates in the period-end update (section 2.3), then one at
      normal level with EOP
6     Two full-scale, R alone saturates in the period-end update          1
7     Two full-scale, then a capture of zeros with EOP                    1
0     26 full-scale, D saturates first in the period-end update           1
1     31 full-scale, a capture of zeros (C stays at 31), a period-ending  1, 0
      capture cut short, a capture that takes the pending period end,
      one with EOP
2     One full-scale, one that brings R to exactly 2^32 - 1, zeros        0
      with EOP
3     As beam 2, but the last capture adds 1 to R                         1
5     Two full-scale, entry 13 written again, one capture with EOP        1 and 0
0, 1  Two captures each at normal level after the saturated periods       0
====  ==================================================================  ========

The generator asserts the sums, bits and SAT of each section against the model as it writes the case. The case has 201 captures, 24 records and 602 RSSI words, and ends with the range reads of the loop lengths. It takes 152,357 cycles by the model's count, of which the two periods of beam 4 take 89,070. The capture budget of the model's tests was raised from 200 to 320 for them.

2.3 S alone
-----------

An SSS bin of n REs, each at full scale and in phase with the reference on both antennas, gives an estimate of 32767 in both parts. The bin therefore adds about 2 x 32767^2 / 256 to e_sss for each antenna whatever n is, and n x 2 x 32767^2 / 1024 to cap_rssi. Only RB 15 (3 REs) and RB 4 (4 REs) give as much e_sss as cap_rssi or more, and a 12-RE bin gives three times as much cap_rssi as e_sss. With RB 4 and 15 alone S first saturates in capture 129. Some energy in a 12-RE bin brings that capture forward while R stays below 2^32 - 1, and RB 5 at 11,264 in phase with the reference makes it capture 121. No input does it in 120 captures. That would need e_sss of at least 35,791,395 with cap_rssi of at most 35,791,394, and the 2,239,011 of e_sss beyond that of the edge bins costs about 6.7 million of cap_rssi in 12-RE bins.

Every other RE of the capture is 0, so D stays at 0, and without cancellation N takes a quarter of R. The addends of one capture and the sums of entry 12 are listed below.

=====  ============  =================  ======================
Sum    Addend        After capture 120  Unclamped, capture 121
=====  ============  =================  ======================
S      35,534,496    4,264,139,520      4,299,674,016
D      0             0                  0
N      8,826,432     1,059,171,840      1,067,998,272
R      35,305,728    4,236,687,360      4,271,993,088
=====  ============  =================  ======================

Capture 121 carries EOP, so the period ends in the update in which S saturates, with C at 31. Entry 13 correlates the same REs to an e_sss of 18,640,099 and ends the period at S = 2,255,451,979 with SAT 0. The clamped S is the same whether or not S sets the SSS-energy bit, so a fault that leaves S out of that bit changes only SAT in the record of entry 12. The section runs first in the case, so that it is also the first to fail on the frozen RTL, where S wraps.

3 Results
=========

The runs are listed below. The patched tree was built as the change's make targets build it: the folders copied, the three patches applied in order and the cases written by the patched generator. The runs on the frozen RTL take the same tree without the RTL patch.

===  ===========================================================  ===========  ============================================
Run  Check                                                        RTL          Result
===  ===========================================================  ===========  ============================================
E1   Model tests                                                  --           54 passed
E2   Every bench run in the simulator (``make sim``)              patched      12 of 12 BENCH PASS
E3   Sign-off design and bench checks, Verilator                  patched      design 14 of 14, bench 16 of 16
E4   ``test=period,saturation`` in four states                    patched      BENCH PASS
E5   Every bench run in the simulator                             frozen       11 of 12, ``test=period,saturation``
                                                                               fails in the saturation case
E6   Sign-off design and bench checks, Verilator                  frozen       bench 15 of 16, the same run fails
E7   Sign-off coverage and mutants checks                         patched      lines 99.4%, branches 98.0%, mutants 30 of
                                                                               30 and 18 of 20 in control logic
E8   Model tests                                                  --           55 passed
E9   Every bench run in the simulator (``make eco-sim``)          patched      12 of 12 BENCH PASS
E10  ``test=period,saturation`` on a copy of the tree for each    patched,     16 BENCH FAIL, 4 BENCH PASS
     fault of section 3.1                                         one fault
E11  ``test=period,saturation`` on a copy of the tree             frozen       BENCH FAIL at the first record of
                                                                               beam 4
E12  ``test=period,saturation`` in four states                    patched      BENCH PASS
E13  ``test=period,saturation`` three times each with the case    patched      2.6 s and 4.4 s of wall time
     of E1 to E7 and with the new case
E14  Sign-off design and bench checks, Verilator                  patched      design 14 of 14, bench 16 of 16
E15  Sign-off coverage and mutants checks                         patched      as E7
===  ===========================================================  ===========  ============================================

The frozen runs pass on the patched RTL (E2, E3), since none of their sums comes near 2^32 - 1. The period case in front of the saturation case passed on the frozen RTL in E5 and E6. The saturation case of E1 to E7 failed there at its first record, where SAT reads 0 and the RSSI of the wrapped R differs, and stopped at the error limit of 10 checks:

::

    ERROR 27393.922 ns: report beat 0 is 1c5f0001333d9800, expected 1c5f0001733d9800 (case line 1457)
    ERROR 27394.863 ns: report beat 1 is 0051fec01d9f0001, expected 0051fd601eff0001 (case line 1458)
    BENCH FAIL: 10 check(s) failed in test period,saturation, stopped at line 40694 of case saturation

All twelve runs took 4.8 s of simulation in E3, against 3.7 s before the change. The new run takes 1.9 s of it.

With the period of section 2.3 every run passes on the patched RTL (E9, E14), and the run of both cases passes in four states (E12). With S left out of the SSS-energy bit the run fails at a single check, SAT in the record of entry 12 on beam 4, and the rest of the case passes (E10):

::

    ERROR 108130.781 ns: report beat 0 is 1b08000fa33d9800, expected 1b08000fe33d9800 (case line 87613)
    BENCH FAIL: 1 check(s) failed in test period,saturation, stopped at line 145486 of case saturation

On the frozen RTL the same record reads SAT 0 with the RSRP, RSRQ and SINR of the wrapped S, and the run stops at the error limit in the case's third period (E11):

::

    ERROR 108130.781 ns: report beat 0 is 1128000fa33d9800, expected 1b08000fe33d9800 (case line 87613)
    ERROR 108131.722 ns: report beat 1 is f822f6221b060001, expected 020200021b060001 (case line 87614)
    BENCH FAIL: 10 check(s) failed in test period,saturation, stopped at line 89800 of case saturation

The new period adds 1.9 s to the simulation of the sign-off bench check, whose twelve runs took 6.7 s in E14. In the simulator the run ``test=period,saturation`` takes 4.4 s of wall time against 2.6 s before (E13), and ``make eco-sim`` ran all twelve runs on four cores in 7.5 s (E9).

3.1 Faults in the accumulator
-----------------------------

Faults were made by hand in the patched accumulator, one at a time, and the saturation and period cases were run on each in the simulator. They are listed below with the cases that catch them. In E10 each fault was made again on a copy of the tree and the run ``test=period,saturation`` was run with the new case.

=============================================================================  ==================
Fault                                                                          Caught by
=============================================================================  ==================
Clamp of S, D, N or R left out (4 faults)                                      saturation
Old SSS-energy bit not ORed in                                                 saturation
Old SSS-energy bit read as 0                                                   saturation
Old bits not cleared where a period starts (2 faults)                          period, saturation
Old bits cleared at an invalid word only, not at a pending restart (2 faults)  saturation
R flagged when it reaches exactly 2^32 - 1                                     saturation
R left out of the SSS-energy bit                                               saturation
S left out of the SSS-energy bit                                               saturation
SAT taken from the old bits at a period end                                    period, saturation
SAT taken from the new bits at a pending restart                               saturation
C counted on past 31                                                           saturation
Old DMRS-energy bit not ORed in                                                none
Old DMRS-energy bit read as 0                                                  none
N or D left out of its sticky bit (2 faults)                                   none
=============================================================================  ==================

Of the 20 faults, 16 are caught. In E10 the run failed for each of them and passed for the four below them. S left out of its bit fails only in the period of section 2.3, which is also the first to fail for the clamp of S left out and for C counted on past 31. The period case catches three faults through words that were never written, whose bits are unknown in the simulator, and in E10 these stopped the run at the error limit before the saturation case.

3.2 Sign-off mutants
--------------------

In E7 the draw put no mutant in the changed lines of the accumulator, and neither did the draw of E15, which gave the figures and the survivors of E7. The two survivors in control logic are those of the frozen design (``~reg_ack`` in the load of ``reg_rdata``, ``last_3`` in the symbol RSSI register). The count's hold at 31, which the frozen runs left uncovered, is reached in beam 1's period.

4 Unchecked
===========

Four faults are not caught, and none of them changes a record for any input. Because no cell's residual energy exceeds its input energy, e_in is at most cap_rssi / 4 and e_dmrs at most cap_rssi / 3, give or take rounding, so N and D saturate only after R has set the SSS-energy bit in the same period. The N and D terms and the old DMRS-energy bit are then hidden behind that bit at every period end. S left out of its bit, the fifth fault that E1 to E7 left, is caught by the period of section 2.3.

The bound of section 2.3, that no input saturates S alone in fewer than 121 captures, follows from the bin arithmetic and is not tested. The three faults of the model in section 1 were not made again with the new test. Of the sign-off checks only design, bench, coverage and mutants were run with the new case in E14 and E15. The whole sign-off command of the change then ran with it on a new frozen database (run 59 in the project's run records) and passed.
