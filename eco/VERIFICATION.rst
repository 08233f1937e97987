===================================================
Rochlitz-NCM late change: verification of the sums
===================================================

The late change makes the energy sums S, D, N and R saturate at 2^32 - 1 and gives the sticky bits and SAT their meaning (specification, section 11). It is verified by new tests of the reference model and by one new bench case, ``saturation``, whose expected records come from the patched model. The model patch holds the saturation rule, and the bench patch holds the case, the testbench's support for it and the run list. The results below were taken on the tree that the RTL patch of commit 284bf4c and the model and bench patches of commit 1679e78 give.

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
``test_saturation_is_exercised``                The case ends periods with SAT 1 on two beams and with SAT 0
==============================================  ==============================================================

``test_accumulate_cell_table`` now expects a clamped S with its bit set where it expected a wrapped S, and ``test_record_round_trip`` packs random SAT values. The model's tests went from 44 to 54, and all pass with the patches applied. Each of three faults made by hand in the model failed tests, as listed below.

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

The generator asserts the sums, bits and SAT of each section against the model as it writes the case. The case has 79 captures, 20 records and 236 RSSI words, and ends with the range reads of the loop lengths. It takes 63,287 cycles by the model's count.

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
===  ===========================================================  ===========  ============================================

The frozen runs pass on the patched RTL (E2, E3), since none of their sums comes near 2^32 - 1. The period case in front of the saturation case passed on the frozen RTL in E5 and E6. The saturation case failed there at its first record, where SAT reads 0 and the RSSI of the wrapped R differs, and stopped at the error limit of 10 checks:

::

    ERROR 27393.922 ns: report beat 0 is 1c5f0001333d9800, expected 1c5f0001733d9800 (case line 1457)
    ERROR 27394.863 ns: report beat 1 is 0051fec01d9f0001, expected 0051fd601eff0001 (case line 1458)
    BENCH FAIL: 10 check(s) failed in test period,saturation, stopped at line 40694 of case saturation

All twelve runs took 4.8 s of simulation in E3, against 3.7 s before the change. The new run takes 1.9 s of it.

3.1 Faults in the accumulator
-----------------------------

Faults were made by hand in the patched accumulator, one at a time, and the saturation and period cases were run on each in the simulator. They are listed below.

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
SAT taken from the old bits at a period end                                    period, saturation
SAT taken from the new bits at a pending restart                               saturation
C counted on past 31                                                           saturation
Old DMRS-energy bit not ORed in                                                none
Old DMRS-energy bit read as 0                                                  none
S, N or D left out of its sticky bit (3 faults)                                none
=============================================================================  ==================

Of the 20 faults, 15 were caught. The period case catches three of them through words that were never written, whose bits are unknown in the simulator.

3.2 Sign-off mutants
--------------------

In E7 the draw put no mutant in the changed lines of the accumulator. The two survivors in control logic are those of the frozen design (``~reg_ack`` in the load of ``reg_rdata``, ``last_3`` in the symbol RSSI register). The count's hold at 31, which the frozen runs left uncovered, is reached in beam 1's period.

4 Unchecked
===========

Five faults were not caught. Four of them change no record for any input. Because no cell's residual energy exceeds its input energy, e_in is at most cap_rssi / 4 and e_dmrs at most cap_rssi / 3, give or take rounding, so N and D saturate only after R has set the SSS-energy bit in the same period. The N and D terms and the old DMRS-energy bit are then hidden behind that bit at every period end. The fifth, S left out of its bit, shows only when S saturates alone. That needs nearly all of S in the 3- and 4-RE bins at the edges of the SSS, where e_sss can exceed cap_rssi, for well over 100 captures of one period, and the case does not do that.
