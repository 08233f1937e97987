==================================
Rochlitz-NCM specification
==================================

Rochlitz-NCM measures neighbor cells from their SS/PBCH blocks. One instance serves every measured carrier. It stores the SSS and PBCH-DMRS resource elements (REs) of a capture for two receive antennas, correlates each listed cell against references generated on the fly, cancels each detected cell from the stored residual before the next cell is correlated, and filters RSRP, RSRQ, RSSI and SINR per cell and beam. The block is the flat level ``rochlitz_ncm`` in ASAP7, clocked at 1.0625 GHz (941 ps). Ports, word layouts and registers are given in the interface document. The reference model (``model/ncm_model.py``) computes every output of this specification bit for bit.

1 Overview
==========

1.1 Data flow
-------------

Captures enter on the west edge. The capture unit sums each symbol's power for the RSSI stream and writes the kept REs into one half of the eight residual banks. When a capture is complete, the scheduler runs one pass over the residual for every cell of the capture's carrier, strongest first, and a closing pass. In each pass the lanes subtract the previous cell's reconstruction, write the residual back, and correlate the current cell. The reduction turns the correlations into per-RB channel estimates and energies. The energy accumulator adds each cell's energies into SRAM per {cell, beam}. At the end of a measurement period the filter turns the sums into measurements, filters them and writes two-beat records into the report queue, which feeds the east edge.

1.2 Units
---------

The RTL modules under ``rochlitz_ncm`` are listed below with the cell estimates of the plan. Section 10 gives the trial-synthesis counts.

==========================  ==========================================================================  ==========
Module                      Function                                                                    Estimate
==========================  ==========================================================================  ==========
``ncm_capture``             Input register, framing, symbol RSSI, staging lines, bank line writes       5,500
``ncm_seqgen``              SSS and PBCH-DMRS references, 8 REs a cycle, replay of the previous cell    3,500
``ncm_lane`` (x 8)          Residual bank, cancel, write back, correlate, residual energy               16,000
``ncm_reduce``              Cross-lane bin sums, channel estimates, cell energies, I+N sum              10,000
``ncm_energy``              Read-modify-write of the energy SRAMs, period end, pending period ends      3,000
``ncm_sched``               Cell list, cell set and order, pass sequencing, cancel decision, halves     4,500
``ncm_filter``              Measurements, layer-1 filter, filter-state SRAM                             4,000
``ncm_report``              Report queue and output skid buffer                                         4,000
``ncm_regs``                Register port, clock-domain crossing, configuration and counters            2,500
``ncm_sram_*``              SRAM wrappers with the macros' pin names                                    --
``ncm_clock_gate``          Integrated clock gate wrapper                                               --
``ncm_sync``                Two-flop synchronizer wrapper                                               --
==========================  ==========================================================================  ==========

1.3 Parameters
--------------

The main sizes follow from the capture format and the hand-off figures.

===================  ========  ========================================================================
Name                 Value     Derivation
===================  ========  ========================================================================
LANES                8         Eight single-read-port banks supply at most 8 REs a cycle
Kept REs             271       127 SSS REs and 144 DMRS REs of the capture's shift
Read cycles          34        ceil(271 / 8)
Loop interval        46        34 reads plus the 12 cycles that the hand-off sheet allows
16-cell capture      782       16 x 46 + 34 + 12, below the 800 cycles of the hand-off sheet
RSSI latency         7         Hand-off sheet, section 3 of this document
===================  ========  ========================================================================

Below 8 lanes a pass takes at least 68 read cycles at 4 lanes, and a 16-cell capture needs 1,360 cycles, so LANES cannot be smaller. Above 8 lanes the banks cannot deliver more than 8 REs a cycle, so it cannot usefully be larger.

2 Capture
=========

2.1 Kept REs
------------

An SS/PBCH block spans 240 subcarriers in symbols 1 to 3. The capture of DMRS shift v keeps the REs listed below, which the extractor flags with KEEP.

==========  =====================================================  =====
Symbol      Kept subcarriers                                       Count
==========  =====================================================  =====
1           sc mod 4 = v                                           60
2           sc < 48 or sc >= 192, with sc mod 4 = v                24
2           56 <= sc <= 182 (SSS)                                  127
3           sc mod 4 = v                                           60
==========  =====================================================  =====

The kept index i counts kept REs in arrival order from 0 to 270. Indices 0 to 59 are symbol 1, 60 to 71 the low DMRS of symbol 2, 72 to 198 the SSS, 199 to 210 the high DMRS of symbol 2, and 211 to 270 symbol 3. The DMRS index m counts the DMRS REs in the same order, so m = i for i < 72, and m = i - 127 for i >= 199. The SSS index is n = i - 72.

2.2 Residual banks
------------------

Eight banks of 128 x 64 bits (``u_res_bank[0..7]``, one read and one write port) hold two halves, A in words 0 to 63 and B in words 64 to 127. RE i of a half lives in bank i mod 8 at word 64 x half + i div 8. A word holds one RE for both antennas, in the layout of ``re_data``. Slot 271 (bank 7, word 33 of the half) is never written, and is masked out of every sum and of the write-back.

The capture gathers kept REs into 8-RE lines (line L holds i = 8L to 8L + 7) and writes a whole line, one word in each bank, in a cycle when no lane writes. The lanes hold the write ports for the 34 consecutive cycles in which they write a pass back, and kept REs that arrive then (the SSS REs of symbol 2, while the other half is processed) can fill 4.25 lines, more than the four staging lines hold. ``re_ready`` falls while two RE slots are still free, so no beat is lost, and it rises again once the write-back has ended and a line is written, within the bound of the interface document (section 2.1).

2.3 RSSI
--------

Every RE beat in frame counts toward its symbol's RSSI. The RSSI word of a symbol is

    RSSI = (sum over the 240 REs of I0^2 + Q0^2 + I1^2 + Q1^2) >> 8

from the clamped components. The maximum sum is 240 x 4 x 32767^2, so the word fits 32 bits. The word is sent only for a symbol received complete and in frame. The capture's RSSI is ``cap_rssi = (RSSI1 + RSSI2 + RSSI3) >> 2``, which also fits 32 bits.

The RSSI path never waits. Its stages are given below, counted from the edge at which the last RE of the symbol is accepted.

======  ==============================================================
Cycle   Stage
======  ==============================================================
0       RE accepted into the west input register
1       Four squares
2       Sum of the squares
3       Symbol accumulator
4       Shift and RSSI word
5       Spine register near the middle of the die
6       Spine register near the east edge
7       East output register, ``rssi_valid`` high
======  ==============================================================

2.4 Halves and hand-over
------------------------

A header claims a free half, lowest first. Whether a header takes a half that is released in the same cycle is free. The scheduler then reads the cell set and order (section 4.1). When the capture ends in frame with 271 kept REs and its last line is written, it is handed over to processing with its carrier, beam, shift, EOP flag and ``cap_rssi``. A capture with a framing error returns its half at once. A header that finds no free half opens a capture without a half, which is received for RSSI and framing and then discarded and counted. The half returns to free when the capture's closing pass ends. A capture without cells returns its half at its hand-over, also while the other half is in its passes, but not before its cell-set read has ended and the capture ahead of it has started its passes. CAPTURES_DONE counts it when it is released.

3 References
============

3.1 SSS
-------

With PCI = 3 N1 + N2 (N1 = PCI div 3, N2 = PCI mod 3), the SSS bit of index n (0 to 126) is

    s(n) = x0((n + m0) mod 127) xor x1((n + m1) mod 127)

with m0 = 15 (N1 div 112) + 5 N2 and m1 = N1 mod 112. The m-sequences follow x0(j + 7) = x0(j + 4) xor x0(j) and x1(j + 7) = x1(j + 1) xor x1(j), from x(0) = 1 and x(1..6) = 0. The unscaled reference of SSS RE n is u = 1 - 2 s(n), real.

3.2 PBCH-DMRS
-------------

The DMRS bits of index m (0 to 143) are b0 = c(2m) and b1 = c(2m + 1). The Gold sequence is c(n) = x1(n + 1600) xor x2(n + 1600), with x1(j + 31) = x1(j + 3) xor x1(j) from x1(0) = 1 and x1(1..30) = 0, and x2(j + 31) = x2(j + 3) xor x2(j + 2) xor x2(j + 1) xor x2(j) from the bits of

    c_init = 2^11 (BEAM + 1) (PCI div 4 + 1) + 2^6 (BEAM + 1) + (PCI mod 4)

with x2(j) the bit j of c_init. The unscaled reference is u = (1 - 2 b0) + j (1 - 2 b1), which is the standard reference times sqrt(2). The generator applies the 1600-step advance to x1 as a constant and to x2 as a fixed linear map of c_init.

3.3 Reference words
-------------------

The generator writes a cell's reference as 34 words of 16 bits, one per group of 8 kept REs, with bits 2j and 2j + 1 for lane j. For an SSS RE bit 2j is s(n) and bit 2j + 1 is 0. For a DMRS RE the bits are b0 and b1. Slot 271 is 0. The replay store keeps the previous cell's 34 words, so that pass k can cancel cell k - 1 and correlate cell k in the same cycle.

4 Processing
============

4.1 Cell set and order
----------------------

The cell set of a capture is every valid cell-list entry whose CARR equals the capture's carrier. The scheduler reads the entries in index order after the header, together with the order keys, once the other half's read has ended. An entry outside the set (invalid or of another carrier) takes 4 cycles, and the cell that follows k cells of the set takes 9 + k cycles (one more when the filter holds its state SRAM). A set of 16 cells thus takes about 330 cycles and a set of 32 cells 784, so a long set is read past the hand-over. The read ends at most 1,100 cycles after the header. A framing error right after a capture's start, followed by a new capture on the same half, stops the read of the old capture, and the new capture's set is read from entry 0. A cell whose PCI mod 4 equals the capture's shift is measured. A cell of another shift is correlated and cancelled on the SSS REs only, because its SSS lies in the same REs while its DMRS does not. Its DMRS products are forced to 0, and it gives no energies and no record.

Cells are processed in decreasing order of the key below, and by increasing entry index where keys are equal. The filtered RSRP is the upper 16 bits of the RSRP word of the entry's filter state at {entry, beam}, read with the entry.

==========================  ===========================================
Filter state of {e, beam}   Key (17 bits, unsigned)
==========================  ===========================================
valid                       {1, RSRP + 0x8000}, 16 bits of offset binary
not valid                   {0, 11'b0, 31 - RANK}
==========================  ===========================================

4.2 Passes
----------

A capture with n cells takes n + 1 passes. Pass k (1 to n) correlates cell k. Pass k also cancels cell k - 1 when k > 1 and that cell was detected, and measures the interference-plus-noise (I+N) of cell k - 1. Pass n + 1 is the closing pass, which only cancels cell n and measures its I+N. Every pass reads all 34 words of the half, 8 REs a cycle.

For RE i of bin b (section 4.3), antenna a, residual r = rI + j rQ and previous cell's reference u', the lanes compute:

1. The reconstruction c = h'(b, a) u', from the previous cell's estimate h'. For an SSS RE c = u' h'. For a DMRS RE c = (h'I u'I - h'Q u'Q) + j (h'I u'Q + h'Q u'I). c is 0 in the first pass and when the previous cell was not detected.
2. The new residual r' = sat(r - c), each component saturated to -32767 to 32767. r' is written back to the same word, except for slot 271.
3. The product with the current cell's reference u. For an SSS RE p = u r'. For a DMRS RE p = r' conj(u) = (r'I uI + r'Q uQ) + j (r'Q uI - r'I uQ), forced to 0 for a cell of another shift. p is 0 in the closing pass.
4. The residual energy r'I^2 + r'Q^2, summed for the previous cell's I+N.

4.3 Bins and estimates
----------------------

A bin is one RB (12 subcarriers) of one signal, per antenna. The SSS has 12 bins, RB 4 to 15, and the DMRS has 20 bins, RB 0 to 19 over all three symbols. A kept RE of subcarrier sc falls in RB sc div 12. Since DMRS REs lie every fourth subcarrier, every DMRS bin holds three REs per symbol for every shift, and the bin of each kept index is the same for every shift. The bins and their reciprocal constants are listed below.

==============  =================  =====  ===============  ======
Signal          RB                 REs    Divisor N        R_b
==============  =================  =====  ===============  ======
SSS             4                  4      4                16384
SSS             5 to 14            12     12               5461
SSS             15                 3      3                21845
DMRS            0 to 3, 16 to 19   9      18               3641
DMRS            4 to 15            6      12               5461
==============  =================  =====  ===============  ======

R_b is round(65536 / N). The DMRS divisor is twice the RE count, because the unscaled DMRS reference has magnitude sqrt(2). For each bin and antenna the products are summed to H(b, a), and the channel estimate is

    h(b, a) = sat16((H x R_b + 2^15) >>> 16)

for each of the real and imaginary parts, with an arithmetic shift and saturation to -32767 to 32767. The estimates of cell k are held for pass k + 1.

4.4 Energies and I+N
--------------------

The energies of cell k come from its estimates:

    e_sss = (sum over SSS bins and both antennas of hI^2 + hQ^2) >> 8
    e_dmrs = (sum over DMRS bins and both antennas of hI^2 + hQ^2) >> 8

e_sss fits 28 bits and e_dmrs 29 bits. The I+N of cell k is measured in pass k + 1 from the residual written back there:

    e_in = (sum over i = 0 to 270 and both antennas of r'I^2 + r'Q^2) >> 12

which fits 29 bits.

4.5 Cancel decision
-------------------

Cell k is detected, and cancelled in pass k + 1, when e_sss + e_dmrs >= DETECT_THRESHOLD. With the reset value 0 every cell is cancelled.

4.6 Cancellation loop
---------------------

The loop-carried dependency is the cancel decision and the last estimates of cell k, which the subtract stage of pass k + 1 needs. The first read of pass k + 1 is at most 46 cycles after the first read of pass k. The stage budget below counts from the first read address of pass k at cycle 0.

=========  ==============================================================
Cycle      Stage
=========  ==============================================================
0 to 33    Read addresses of pass k
34         Last read data registered
35         Subtract previous cell, write back
36         Correlate with reference k
37 to 38   Cross-lane sum, segmented by bin
39         Bin accumulate, last bin complete
40 to 41   Estimate scaling and bin squares
42         Energy sum of cell k
43         Detection compare
44         Cancel decision registered
45         Scheduler issues cell k + 1
46         First read address of pass k + 1
=========  ==============================================================

No stage may be added to this loop. A pass may start later only while the energy accumulator cannot take a result (section 6.3). A capture is handed over at most 40 cycles after its last RE. Its first read comes at most 48 cycles after the latest of its hand-over, the end of the previous capture's closing pass and the end of its cell-set read, except while the accumulator cannot take a result. A capture of n cells processed without such a stall takes between 46 n + 34 and 46 (n + 1) cycles from its first read to the end of its closing pass, which LAST_CAPTURE_CYCLES reports.

5 Energy accumulator
====================

5.1 Words
---------

Three 256 x 64 SRAMs hold the sums of a period per {cell, beam}, at address 8 x entry + beam. Their words are listed below.

=================  ===========  ==============================================
SRAM               Bits         Field
=================  ===========  ==============================================
``u_sss_energy``   31:0         S, sum of e_sss
``u_sss_energy``   36:32        C, captures in the period, saturating at 31
``u_sss_energy``   63           Sticky saturation flag, written 0
``u_dmrs_energy``  31:0         D, sum of e_dmrs
``u_dmrs_energy``  63           Sticky saturation flag, written 0
``u_inoise``       31:0         N, sum of e_in
``u_inoise``       63:32        R, sum of cap_rssi
=================  ===========  ==============================================

Unlisted bits are written 0. An energy valid flag per {cell, beam} in flops marks words that hold a sum. A word whose flag is 0 reads as all zero.

5.2 Accumulation
----------------

For each measured, non-stale cell of a capture the accumulator adds e_sss, e_dmrs, e_in and cap_rssi to S, D, N and R, and adds 1 to C. The sums wrap modulo 2^32 in the frozen design. The update of cell k is made once its I+N is known, after pass k + 1.

A cell-list commit to entry e also stops every result of e that is still in flight: in the scheduler's result slots, in the accumulator's read-modify-write and period-end register, and in the filter up to its state write. Such a result is neither accumulated nor reported, and the energy and filter valid flags stay cleared, so the next measurement starts a new period and a new filter. A commit that lands after the filter's state write leaves the record in place and clears the flags afterwards.

5.3 Period end
--------------

In a capture whose header has EOP, the update of each measured cell is also its period end. The accumulator hands the new sums to the filter and clears the energy valid flag. The filter then writes one record, within the same 46-cycle pass.

5.4 Pending period end
----------------------

A capture that is discarded (framing error or no free half) loses its energies, and normalizing by C keeps the other captures of the period correct. If the discarded capture had EOP, a pending flag is set for its {carrier, beam, shift}. The next capture with that key takes the flag when its processing starts, or, if it has no cell, when its half is released (section 2.4). That release never comes before the capture ahead of it has started its passes, so the flag keeps the order of the captures. For each of its measured cells:

======  ==========  ==================================================================
EOP     Pending     Action
======  ==========  ==================================================================
0       0           Add the capture to the sums
1       0           Add, then end the period with the new sums
1       1           Add, then end the period with the new sums, which span both periods
0       1           End the period with the old sums (if C > 0), then start a new period holding only this capture
======  ==========  ==================================================================

A cell with C = 0 at its period end gives no record.

6 Filter and reports
====================

6.1 Measurements
----------------

At a period end with sums S, D, N, R and count C, and RECIP(C) = round(65536 / C):

    rsrp_m = min(2^32 - 1, ((S + D) x RECIP(C)) >> 16)
    rssi_m = (R x RECIP(C)) >> 16
    in_m   = (N x RECIP(C)) >> 16

The log function lg(x) of a 32-bit value is 0 for x = 0, and otherwise (p << 8) + f, where p is the position of the leading 1 and f is the 8 bits below it (zeros filled in from the right). The four measurements are 16-bit signed values in Q8.8 log2 units:

    M_RSRP = lg(rsrp_m)
    M_RSSI = lg(rssi_m)
    M_RSRQ = lg(rsrp_m) - lg(rssi_m)
    M_SINR = lg(rsrp_m) - lg(in_m)

The values are relative. The controller adds the fixed offsets of its receiver gain and of the scaling shifts above.

6.2 Layer-1 filter
------------------

The filter state of {cell, beam} holds four 32-bit signed values F in ``u_filter_state`` (RSRP in bits 31:0, RSSI in 63:32, RSRQ in 95:64, SINR in 127:96), each M scaled by 2^16. The weight K is the value of FILTER_K when the filter takes the period end, and it serves all four values of the update:

    F' = M << 16                          when the filter valid flag is 0, or K = 0
    F' = F + (((M << 16) - F) >>> K)      otherwise

computed in 33-bit signed arithmetic with an arithmetic shift. The record carries F'[31:16] of each value. The filter valid flag is set when F' is written to ``u_filter_state``, together with the record's first beat.

6.3 Report queue and output
---------------------------

Each period end writes one record (two beats) into ``u_report_queue``, 64 beats deep. The filter takes a period end only while the queue has room for a whole record. Otherwise the accumulator holds the result and the scheduler holds the next pass of that capture. The output stage reads the queue ahead into a two-entry skid buffer and loads the output register whenever ``rpt_valid`` is 0 or ``rpt_ready`` is 1. The filter takes a period end only while at most 58 beats are counted between its record write and the output register, so that they never exceed 60 (30 records). With ``rpt_ready`` held low, the queue, the output stage and the results in flight in the filter, the accumulator and the scheduler take between 32 and 34 period ends before the passes of a period-ending capture stop.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed below.

============  ==========  ============  ===================================================
Clock         Source      Period        Use
============  ==========  ============  ===================================================
``clk``       south pin   941 ps        Every unit and every SRAM
``ctrl_clk``  south pin   4.0 ns        Front end of the register port, asynchronous
============  ==========  ============  ===================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps. Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

7.2 Crossings
-------------

The request is synchronized into ``clk`` by two flops. Address, write enable and write data are held stable by the controller while the request is high and are captured under the synchronized request. Read data is held by the core while its acknowledge is high and is captured in ``ctrl_clk`` under the synchronized acknowledge. Every crossing path and both reset inputs are bounded by ``set_max_delay`` of one core period (0.941 ns) with ``-ignore_clock_latency``, and their hold checks are removed with ``set_false_path -hold``.

7.3 Resets
----------

``rst_n`` and ``ctrl_rst_n`` are asynchronous at the pins. In each domain a two-flop synchronizer (``ncm_sync``) is followed by one more register, and every other register is reset synchronously, so every flop has a scan equivalent. The port handshake registers (``re_ready``, ``rpt_valid``, ``rssi_valid``, ``reg_ack``) take their reset from the synchronizer's output, which is asserted one cycle before the reset of the rest of the logic and released together with it. They therefore fall a cycle before the logic behind them and are released no earlier. Only control state is reset. SRAM contents are random after power-up.

The core clears its acknowledge and read-data registers only while the synchronized request is low, and it abandons, without acknowledging, an access during which it saw the request low.

7.4 Modes
---------

Two modes are signed off. In ``func`` ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and both clocks run at 100 MHz. Clock gates are ``ICGx*`` cells behind ``ncm_clock_gate``, with their SE pin on ``scan_en``.

8 Implementation
================

8.1 Floorplan
-------------

The outline is a 2:1 rectangle, long side east-west, at 54% utilization of the trial-synthesis netlist before scan, with taps and macros. Macros sit flush with the north and south core edges and keep a band through the middle free for logic and the pipeline registers of long wires. Orientation is R0 (pins west) or MY (pins east), facing the logic that uses them, and no macro is rotated by 90 degrees. A pin-side channel of at least 8 um leaves room for hold buffers, and a channel holds a tapped row piece of at least 14 um between the macro halos. Region widths come from the unit areas of trial synthesis, so that each region's cells fill at most 65% of its free area at global placement.

West to east the regions are the west band (input registers, framing, RSSI, staging lines), the residual field (four bank columns, banks 0 to 3 on the north edge and 4 to 7 on the south edge, each lane beside its bank), the center (reduction, scheduler with ``u_cell_list``, register port under the north pins), the accumulator column and the east field. The table below gives the region widths.

===========  =========  ===================================================================
Region       Width um   Contents
===========  =========  ===================================================================
West band    16.740     Input registers, framing, RSSI, staging lines
Residual     73.548     Bank columns and lanes
Center       94.392     Reduction, scheduler and cell list, register port
Accumulator  34.776     ``u_sss_energy`` over ``u_dmrs_energy``, pins east, and the
                        accumulator channel east of them, placed at 45% density
East field   50.004     ``u_inoise`` on the north edge facing the accumulator channel,
                        the filter logic, ``u_filter_state`` flush with the north-east
                        corner facing west, ``u_report_queue`` on the south edge facing
                        the report strip and the east pins
===========  =========  ===================================================================

The east field follows its data flow. The accumulator reads and writes its three energy SRAMs, which face its channel from the north-west, south-west and north-east. It hands each period's sums to the filter, whose state SRAM stands against the east edge with its pins toward the filter logic, so no macro lies between a unit and the macros it talks to. The filter writes records into the report queue, and the output stage between the queue and the east edge drives the report pins. The report and RSSI pins take the free south part of the east edge, below the filter state, with the report pins low beside the queue and the RSSI pins above them. The wires that reach them run through the south of the east field, apart from the accumulator channel and the filter logic. The accumulator channel keeps the spare room of the late change beside the beam SRAMs. A partial blockage holds the accumulator column at 45% during global placement and is removed before the first legalization, since the legalizer would take it for a full blockage.

Each channel's width follows from the wires that cross it and the routing tracks per micron, which are 27.8 on M2 and M3, 20.8 on M4 and M5 and 15.6 on M6 and M7, less the global-route reserve (20% on M2 and M3, 15% on M4 and M5, none on M6 and 10% on M7) and the power straps, which take about 12% of M6 and 10% of M7. Over a macro only M5 to M7 are free, with M6 as the one horizontal layer. Macro halos are 1.08 um, so every channel of 16.2 um or more holds a tapped row piece. The wire counts below are nets of the trial netlist between units, with each gate charged to the unit of its registers.

=========================  ==========  ======================================  ==========  ========
Channel                    Width um    Wires across                            Tracks      Load
=========================  ==========  ======================================  ==========  ========
Middle band at the         48.528      About 1,050 nets from the center and    About       40%
accumulator column         high        west band to the accumulator, filter    2,600 on
                                       and east pins                           M2, M4 and
                                                                               M6
Accumulator channel        18.056      278 SRAM pins of ``u_sss_energy`` and   About 950   30%
                                       ``u_inoise``, north of the band         on M3, M5
                                                                               and M7
Filter channel             16.544      267 pins of ``u_filter_state``          About 870   31%
Report strip               17.28       208 pins of ``u_report_queue`` along    About       28%
                                       its 28 um edge, and 99 east pins        1,100 on
                                                                               M2 and M4
Strip entrance above       20.5 high   About 75 queue write nets, 33 RSSI      About 820   15%
the queue                              nets and the flow control               on M2 and
                                                                               M4
=========================  ==========  ======================================  ==========  ========

The first east field, which stacked ``u_inoise`` over ``u_report_queue`` and put ``u_filter_state`` beside them with the east pins behind it, left every eastbound wire one 48 um passage under the filter state, and global route overflowed there in runs 11 to 24 (design review, R12a).

Signals use M1 to M7. M8 and M9 carry power only, and the block's supply pins are on M9.

8.2 Power and clock tree
------------------------

The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps, with M8 and M9 dense and wide since they carry no signals. Each macro gets M5 straps over its M4 supply pins. The block is fed only at 28 supply pads on M9, on a 40 um grid that the integration notes give (section 5). Static IR drop is at most 3% per rail at the workload's power, with 2.5 mW per 1R1W macro, 3 mW per 256 x 64, 5 mW for the 256 x 128 and 1 mW for the 32 x 46, which are estimates.

The ``clk`` tree starts at the south pin. SRAM clock pins join the register tree after clock tree synthesis, so that the builder does not make a macro tree of its own for them. Each SRAM is then clocked through a buffer of its own beside its clock pin, fed from the tree net that brings the pin the clock about 40 ps ahead of the registers of the nearest leaf at FF. The feed is never the clock port's net or the root buffer's net, which span the die: buffers there would load the root and delay every leaf. An SRAM input needs 50 ps of hold at every corner, and every path into or out of an SRAM has over 400 ps of setup slack at SS, so the lead costs no setup and takes the place of hold buffers on the SRAM inputs. The SRAM buffers load the nets they hang on, and a clock gate on such a net can then deliver the clock to its registers late, which makes hold paths from the free registers into them and adds hold buffers on data and scan paths. After the SRAM buffers are placed, each clock gate whose registers take the clock more than 8 ps after the mean arrival of the free registers at FF is therefore fed from the net one level higher up the tree, and the measurement and the move are repeated once. The scan chains are stitched and the spare flops held after these moves, and the late change and revision 2 keep the tree as the frozen design has it. Port registers lie within 30 ps of the mean arrival, and clock slew at the typical corner is at most 60 ps.

8.3 Scan
--------

Nine chains are stitched once the clock trees are built. Chains 0 to 7 are on ``clk``, with lengths that differ by one at most, and chain 8 on ``ctrl_clk``. The flops of one leaf net stand next to each other in a chain, from the flop farthest from the leaf buffer to the nearest, so that a shift path inside a leaf sees only the leaf's own skew. The leaves follow each other in placement order, column by column across the core, north in one column and south in the next, so that both ends of a chain lie near the scan pins on the south edge. A shift path sees the skew between two leaves only where its chain passes from one leaf to the next. No chain ends on a synchronizer's first stage. LVT is the base library, SLVT is used only where timing needs it (at most 28% of cells), and RVT serves hold buffers.

8.4 Spare cells
---------------

Spare cells let a later functional fix be made in the metal layers alone. They are inserted after global placement and fixed, in clusters on a staggered grid over the whole standard-cell area, the scheduler's fence, the accumulator channel and the SRAM pin channels included. The grid's rows lie 18 um apart, its points 36 um apart along a row, and alternate rows are offset by 18 um, so that the points form a square grid turned by 45 degrees and centered on the core. A cluster holds the cells listed below, all LVT, abutted in one row (5.13 um, 1.385 um2).

===========  =====  ===================================================
Cell         Count  Use
===========  =====  ===================================================
SDFHx1       1      Register, on its leaf's scan chain
INVx1        2      Inverter
BUFx2        1      Buffer, or delay on a short path
NAND2x1      2      Gate
NOR2x1       2      Gate
AOI22x1      1      Gate, or NOR2 with its inputs paired
OAI22x1      1      Gate, or NAND2 with its inputs paired
XOR2x1       1      Gate, or a controlled inverter
TIELOx1      1      Holds every gate input and the flop's D at 0
===========  =====  ===================================================

Gate outputs are left open. A reach measured as x plus y covers a square turned by 45 degrees, so on this grid every point of the core lies within one row pitch of a grid point, with half the clusters of an upright grid of the same reach. The row pitch is the reach of 20 um less a margin for the cluster's snap to a free row span and for the 1 um sampling of the reach, which gives 18 um. No cluster stands in a macro halo or within 8 um of an SRAM's pin edge, the strip that the SRAM inputs' hold buffers use. A grid point whose half pitch is all macro or keep-out takes no cluster. Every standard cell must lie within 20 um (x plus y, cell center to cluster center) of a cluster, and a cluster is added at the nearest free place wherever the grid leaves a cell farther. Where an SRAM pin channel is too narrow for a cluster beside its strip (the free width beyond the strip is less than a cluster), a cell there may lie up to 45 um from a cluster. The floorplan check measures the reach of every cell.

Each spare flop takes the clock port of the register nearest to it, and the tree builder hangs it on a leaf of that clock. The clock tree stage stitches it into its leaf's chain like every other flop, with SE on ``scan_en``, so only its D is tied low. The gates, ties and tie nets are held against repair, buffer removal and tie-fanout repair from insertion. The flops are held only once the tree and the chains are built, because the tree builder stops on a held flop.

A metal-only change reconnects spare cells of the clusters nearest to the logic that it joins and reroutes only the nets that it touches. It reconnects only the D pin of a spare flop, so the clock tree, the chains and full scan stay as they are. The starting utilization remains that of the synthesized netlist (54.10%), and the spare area comes on top of it.

9 Late change
=============

After sign-off the beam energy accumulators must saturate instead of wrapping, and set the record's reserved flag. In the frozen design they wrap, and the sticky bit of each energy word is written 0. The formatter already copies the sticky bits into SAT, so the change touches only the accumulator beside the beam SRAMs, which is placed with spare room. Outline, pins and macros stay unchanged.

Section 11 specifies the change.

10 Size
=======

Trial synthesis replaces the estimates of section 1.2. The figures and the run that gave them are in the run records.

11 Saturating energy sums
=========================

This section gives the late change of section 9. The sums S, D, N and R of section 5 saturate instead of wrapping, and the sticky bits of the energy words record a saturation, which the record reports as SAT. Sections 1 to 8 describe the frozen design, and this section replaces them only where it says so.

11.1 Sums
---------

Each update of a {cell, beam} computes the new sums from the old sums and the cell's energies:

    S' = min(S + e_sss, 2^32 - 1)
    D' = min(D + e_dmrs, 2^32 - 1)
    N' = min(N + e_in, 2^32 - 1)
    R' = min(R + cap_rssi, 2^32 - 1)

The old sums are 0 at the first update of a period, because a word whose energy valid flag is 0 reads as all zero. C is unchanged and saturates at 31.

A sum saturates in an update when the unclamped sum (S + e_sss for S) exceeds 2^32 - 1, that is when it does not fit 32 bits. A sum that reaches exactly 2^32 - 1 has not saturated, and neither has a sum of 2^32 - 1 to which 0 is added. A sum that saturated stays at 2^32 - 1 until its period ends.

11.2 Sticky bits
----------------

Every update writes the sticky bits listed below, next to the new sums. The I+N word has no spare bit, so N and R report through the SSS-energy word.

=================  ====  ==================================================================
SRAM               Bit   New value
=================  ====  ==================================================================
``u_sss_energy``   63    Old bit 63, or S, N or R saturates in this update
``u_dmrs_energy``  63    Old bit 63, or D saturates in this update
=================  ====  ==================================================================

The old bits are 0 wherever a period starts, like the old sums. The bits are therefore cleared by the following events:

- a period end, which clears the energy valid flag (section 5.3)
- a cell-list commit to the entry, or a core reset, both of which clear the energy valid flags
- the row "EOP 0, pending 1" of section 5.4, where the old period ends with its old sums and old sticky bits and the new period starts from zero

A single addition to zero cannot saturate, so the new period of that row starts with both bits at 0.

11.3 Period end
---------------

At a period end the accumulator hands the new, clamped sums and the new sticky bits to the filter. SAT in the record is the OR of the two sticky bits. The measurements of section 6.1 are computed from the clamped sums by the unchanged formulas. The period that the row "EOP 0, pending 1" ends uses the old sums and old sticky bits, as before.

The records of a period and of the period after it are given below.

==================================  =====  ==========================================================
Period                              SAT    Sums at the period end
==================================  =====  ==========================================================
No sum saturated                    0      Exact sums, equal to those of the frozen design
A sum saturated in any update       1      That sum at 2^32 - 1, the others exact or at 2^32 - 1
Next period, no sum saturated       0      Exact sums of the new period alone
==================================  =====  ==========================================================

11.4 Reach
----------

The widths of section 4.4 and section 2.3 give the earliest capture of a period in which each sum can saturate, as listed below. The largest cap_rssi is 3,019,714,562, so full-scale input saturates R in the second capture.

=====  ===========  =====  ================
Sum    Addend       Bits   Earliest capture
=====  ===========  =====  ================
S      e_sss        28     17
D      e_dmrs       29     9
N      e_in         29     9
R      cap_rssi     32     2
=====  ===========  =====  ================

11.5 Unchanged
--------------

The change is combinational logic in the update step of the accumulator's read-modify-write. No port, register, register name, pipeline stage, loop length, latency, record layout or macro changes.

12 Revision 2
=============

Revision 2 adds a report-stall flag and raises the identifier. It is a metal-only change of the late change's layout (section 8.4), and its RTL, model and bench changes apply after the late change's. Sections 1 to 11 hold unless this section says otherwise.

12.1 Report stall
-----------------

The filter waits at its record write (step 11) while the report queue has no room for a record (section 6.3). ``report_stall`` is high in every ``clk`` cycle of such a wait, that is while the filter is busy, at step 11 and without queue room. STATUS bit 3, REPORT_STALL, is set in the cycle after each such cycle. A register write of 1 to STATUS bit 3 clears it, but a stall in the cycle of the write wins, and the flag stays set. A core reset clears it. A control reset leaves it as it is, because the flag lies in the ``clk`` domain. The flag is read over the existing crossing of the register port.

12.2 Identifier
---------------

ID reads 0x4E434D02.

12.3 Implementation
-------------------

The flag register is a spare flop on a ``clk`` leaf, and the new logic is 37 spare gates. Each changed read bit is the old read data inverted by one XOR2 when the new value differs (a read of ID loads 01 into bits 1:0 in the old logic, and a read of STATUS loads 0 into bit 3), so the read path's setup slack loses only one gate. The equivalence checker proves the routed netlist equal to the revision 2 RTL.


13 Speed grade
==============

The speed grade ``rochlitz_ncm_fast`` runs revision 2's function (section 12) with ``clk`` at 1.2 GHz. It is a new implementation on every layer, in the frozen design's outline, with its pins in the same places and order, its macros in the same places and orientations and its power grid, so that the top level can place either grade in the same spot. The three released levels stay as they are. Sections 1 to 12 hold unless this section says otherwise.

13.1 Targets
------------

The grade's targets differ from the released ones only as listed below.

==========================================  ==================  =============================================
Item                                        Released levels     Speed grade
==========================================  ==================  =============================================
``clk`` period                              941 ps              833 ps, with the same uncertainty and OCV
Crossing and asynchronous input bound       0.941 ns            0.833 ns, in both modes
Port budgets                                as in section 3     the same in ns, which leaves 453 ps inside for
                                                                west inputs and 363 ps for report outputs
SRAM power estimates for IR drop            section 6           scaled by 1.2 / 1.0625 (2.83, 3.39, 5.65 and
                                                                1.13 mW)
Cycle targets, ``ctrl_clk``, scan shift     section 7           the same
SLVT share                                  at most 28%         the same
Hold buffers (census of section 8.2)        --                  at most 3,000
Standard-cell area (census)                 --                  at most 16,870 um2
==========================================  ==================  =============================================

The grade keeps the released size setting of 100,000 planned cells, so that the size check still allows 150,000 synthesized cells.

13.2 Closure
------------

Closure takes its steps in a fixed order, each judged at placement first: synthesis and placement driven by the new period, sizing and buffering, SLVT on the paths that still need it after sizing, and only then clock skew toward late endpoints. Placed setup at SS, with scan flops, clock gates, OCV and uncertainty, must lie within about 5% of the period before the tree is built. Skew is used only where hold at FF allows it at the leaf and at every port, and only while the port registers stay within 30 ps of the mean clock arrival at every corner, because that mean is the reference of every port budget. Skew between the lane products and the reduction's adder trees is not used, since it only moves slack from one stage to the next. A path that these steps cannot close gets an RTL patch for the grade alone, applied after revision 2's, which keeps every port cycle and bench figure and is proved equal by the equivalence checker or listed as retimed with its proof. The SRAMs keep their clock lead of section 8.2.

13.3 Spare cells
----------------

The spare cells follow section 8.4, except that every cluster's flop is on ``clk``. Two clusters each hold one more ``SDFHx1`` on a ``ctrl_clk`` leaf, stitched into the ``ctrl_clk`` chain with D tied low, so that a fix in the register port's ``ctrl_clk`` logic finds a spare flop too. Of the eight clusters nearest the mean place of the ``ctrl_clk`` registers at global placement, the two are those that leave the farthest ``ctrl_clk`` register closest to one of them. The front end's ``clk`` registers (the request synchronizer and revision 2's flag) keep their ``clk`` spare flops within reach. The floorplan check asks for at least two ``ctrl_clk`` spare flops and measures the reach of each clock's spare flops from that clock's registers.

14 Compact derivative
=====================

The compact derivative ``rochlitz_ncm_compact`` runs revision 2's function (section 12) at the released clock of 941 ps in a square slot of 183.60 um, about 10% less die area than the frozen outline. It is a new implementation on every layer, synthesized from revision 2's RTL with the released constraints of both modes. Data enters on the west edge and leaves on the east edge, and every interface keeps its edge and its pin order along that edge, so the top level keeps its bus order. Sections 1 to 12 hold unless this section says otherwise, and the released levels are unchanged.

14.1 Outline
------------

The outline keeps the released 2.16 um margin around a core of 664 rows of 0.27 um and 3,320 sites of 0.054 um.

==========================  ==================================  ==================================
Item                        Frozen design                       Compact derivative
==========================  ==================================  ==================================
Die                         273.78 x 136.89 um, 37,478 um2      183.60 x 183.60 um, 33,709 um2
Core                        269.46 x 132.57 um, 35,722 um2      179.28 x 179.28 um, 32,141 um2
Starting utilization        54.10%                              60.30%
==========================  ==================================  ==================================

The starting utilization is that of revision 2's synthesized netlist (92,636 cells, 13,158.4 um2) with the 6,060.5 um2 of macros and 161.1 um2 of taps and end caps, over the core. The frozen design's five regions do not fit the new width. Scaled by area to the new height they would be about 11, 49, 63, 23 and 33 um wide (area-scaled widths), but the macros keep their size, so the space outside macros and halos falls from 28,442 to 24,927 um2 and the average density rises by about 14%. Four bank columns side by side would also need about 74 um. The floorplan is therefore laid out again from the data flow.

14.2 Floorplan
--------------

Macros stack two deep against the north and south edges, 0.96 um apart (20 M4 tracks), and the band between the stacks is the middle band. Abutted stacks left the lowest read pin of the upper SRAM 0.06 um above the lower one, and its wire broke the M4 spacing to that macro. Macros whose logic lies between them face each other across one shared pin channel, which holds the hold-buffer strips of both. Orientations are R0 (pins west) or MY (pins east) as in section 8.1, and no macro is rotated. The macro places are derived by the floorplan script and are listed below (lower-left corner).

==============================  ===========  ===========  ======  ================================================
Macro                           x um         y um         Orient  Place
==============================  ===========  ===========  ======  ================================================
Banks 0 and 1                   24.462       147.840,     MY      West bank column, north stack, bank 0 on the
                                             113.280              edge
Banks 4 and 5                   24.462       2.160,       MY      West bank column, south stack, bank 4 on the
                                             36.720               edge
Banks 2 and 3                   50.382       147.840,     R0      East bank column, north stack, bank 2 on the
                                             113.280              edge
Banks 6 and 7                   50.382       2.160,       R0      East bank column, south stack, bank 6 on the
                                             36.720               edge
``u_sss_energy``, ``u_inoise``  130.572      139.440,     MY      Energy column, north stack, SSS on the edge
                                             96.480
``u_dmrs_energy``               130.572      2.160        MY      Energy column, south edge
``u_filter_state``              164.720      97.440       R0      North-east corner, facing the energy column
``u_report_queue``              173.070      2.160        R0      South-east corner, facing the DMRS SRAM
``u_cell_list``                 107.190      2.160        R0      South edge of the center, in the scheduler fence
==============================  ===========  ===========  ======  ================================================

The three shared channels are 17.56 um between the bank columns, 17.43 um between the energy column and the filter state, and 25.78 um between the DMRS SRAM and the report queue. The bank columns move east by whole sites until no M3 or M5 track lies on a pin edge, as in section 8.1.

The regions are derived by the floorplan script from the unit areas of revision 2's netlist, with every flop counted as the scan flop that replaces it, at one common density of at most 65% and no less width than the macros and channels of a region need. The late change is in the derivative's RTL, so the accumulator keeps no lower-density reserve and shares the east field.

===========  =========  =============  ========  ===================================================
Region       Width um   At placement   Density   Contents
                        um2
===========  =========  =============  ========  ===================================================
West band    13.392     1,480.1        0.616     Capture, framing and the RSSI path
Residual     51.354     4,279.8        0.615     Bank columns, lanes in the shared channel and the
                                                 middle band, generators and replay store
Center       63.666     6,974.6        0.615     Reduction, bins, channel estimates, scheduler fence
                                                 with the cell list, register port fence
East field   50.868     1,729.4        0.322     Energy column, accumulator and filter logic in the
                                                 channel, filter state, report queue and output stage
===========  =========  =============  ========  ===================================================

The east field is at its least width, set by the two macro columns and their shared channel, so the common density of the other three regions is 0.615. The register port's fence (24.5 x 12.2 um at the north pins) and the scheduler's fence (29.3 x 94.2 um against the energy column) hold their units at 0.55.

14.3 Middle band
----------------

The middle band of the residual field lies between y 70.32 and 113.28 um (42.96 um). Below M5 it is the field's only east-west passage, with 1,193 M2, 895 M4 and 671 M6 tracks, of which 2,315 are left after the global-route reserve of section 8.1 and the M6 straps. Revision 2's netlist has 3,793 nets that join a unit west of the center to one in the center or east (the frozen design: 3,609 on 3,519 band tracks). They need the M6 tracks over the macros as well, 1,903 more, which brings their load to 90% (the frozen design: 81%). The floorplan record gives these counts before placement, and global route is judged with no gcell over capacity.

14.4 Pins
---------

Every port keeps its edge and its order along the edge, at the released pitch of 0.24 um on M4 (west and east) and M5 (north and south).

========  =====  ====================  =============================================
Edge      Pins   Span um               Place
========  =====  ====================  =============================================
West      82     y 82.09 to 101.53     Centered on the edge, within the middle band
East      99     y 52.04 to 75.56      Centered on the free edge between the report
                                       queue (y 30.16) and the filter state (y 97.44)
North     79     x 82.43 to 101.15     Centered, on the register port fence
South     23     x 89.15 to 94.43      Centered
========  =====  ====================  =============================================

14.5 Power grid
---------------

The grid has the layers, widths and pitches of section 8.2. The M7 offset is 5.24 um, so that a strap pair stands over each bank column and the energy column. The supply pads are 12 um squares on M9 on the released 40 um pitch, five by five from (15, 8) um in a checkerboard of VDD and VSS. The same power in 10% less area raises the power density by about 11%. Static IR drop stays bounded by 3% of each rail.

14.6 Clock tree
---------------

The clock root stays at the south ``clk`` pin. The tree follows section 8.2 with a skew bound of 30 ps in place of 20 ps, because at 20 ps the tree builder kept back 45 ps for routing and built this tree three levels deeper than needed, for the same skew and 0.6 mW more clock power. Two rules of the derivative's own level, which the released levels do not use, are added. A clock gate whose branch is late is fed from higher up only where its branch then arrives at most 8 ps before the free registers' mean at FF. After the gate moves, each SRAM's feed is chosen again from its leaf's new arrival and the delay that its clock buffer then shows, so that the SRAM lead of section 8.2 holds on the final tree.

14.7 Spare cells
----------------

The spare cells follow section 13.3. The clusters stand on the released grid with more added where a cell would lie beyond reach, every cluster's flop on ``clk``, and two clusters chosen as in section 13.3 hold one more ``SDFHx1`` on a ``ctrl_clk`` leaf and chain 8. The flop stands in the middle of its cluster's row, so that the reach of the cluster, measured from its center, is also the reach of its flop.


14.8 Timing repair
------------------

Closure follows section 8 and needed no setup repair at placement, whose slack at SS was -24.7 ps (2.6% of the period). After the setup and hold repair on global routes, slew and load are repaired once more with the case analysis of ``scan_en`` taken off. Both modes hold ``scan_en`` constant, so the timer gives the scan enable tree no slew, while the tree must switch for scan and sign-off judges its slew as if it did.
