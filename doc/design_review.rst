==============================
Rochlitz-NCM design review
==============================

The architecture plan was reviewed before design work by reviewers who had no part in it, working from the requirements and the plan only. Each finding below is a concrete failing case. The fixes are part of the specification, and each finding names the bench run or flow run that covers it. A second review of the plan, done by reading only, gave findings S1 to S3, which were worked through the specification in the same way. The bench runs are those of the verification plan, section 2.

The table below lists every finding.

=====  ========  ==============================================================  ==============================================================  ================================
ID     Severity  Failing case                                                    Fix                                                             Covered by
=====  ========  ==============================================================  ==============================================================  ================================
R1     serious   Pass k+1 must cancel cell k and correlate cell k+1 in the same  Replay store of the previous cell's 34 reference words          ``test=cancel``
                 cycle, which needs two cells' references, while the generator   (specification, section 3.3)
                 makes one
R2     serious   One rank per cell cannot order cells per beam, so a cell        Order each capture by the filtered RSRP of {cell, beam},        ``test=cancel`` (order flip)
                 strong on one beam and weak on another is correlated before a   software rank only without a filtered value (4.1)
                 stronger, uncancelled cell
R3     serious   End-of-period filtering of 256 entries cannot finish while the  Each cell's period end is made in the pass that measures its    ``test=workload``
                 next capture accumulates into the same words                    I+N, within 46 cycles (5.3)
R4     serious   A full report queue stops the filter while the passes go on,    A full queue stalls the filter and the passes of a period-      ``test=backpressure``
                 or holds the half and stalls ``re_ready``                       ending capture only; a capture with no free half is received
                                                                                 for RSSI, discarded and counted (interface 6.3, 6.4)
R5     serious   A capture with no cell never returns its half, and after two    A capture without cells returns its half at once; STATUS shows  ``test=core_reset``
                 such captures ``re_ready`` stays low                            a core reset (2.4, interface 5.2)
R6     serious   A rank write-back rewrites the whole cell-list word and a       Only the register port writes the list, one 46-bit commit; a    ``test=cell_list``
                 46-bit entry written in two accesses can be read half new       rewritten entry is stale in the capture (interface 5.3, 6.1)
R7     serious   A rewritten entry keeps the old cell's energy and filter state  A commit clears the entry's energy and filter valid flags       ``test=cell_list``
                 for many updates                                                (interface 6.1)
R8     serious   Beat 301 after a core reset is taken as a header; a missing     Header flag in the tag, strict framing of every beat, drop      ``test=framing``,
                 last flag runs into the other half; slot 271 is never written   until a header, slot 271 masked (interface 2.2, 2.2 of the      ``test=core_reset``
                                                                                 specification)
R9     serious   A core reset after beat 0 of a record misframes later records;  Beat index and sequence number in every beat; handshake         ``test=core_reset``
                 ``re_ready`` still high in the first reset cycle lets a beat    registers reset one cycle ahead (interface 4.1, 7)
                 land in a register under reset
R10    serious   A control reset while an acknowledge crosses lets a new read    Core clears acknowledge and read data only while the            ``test=ctrl_reset``,
                 complete with old data; a core reset clears read data that may  synchronized request is low, and abandons an access that saw    ``test=core_reset``
                 still be sampled                                                it low; three quiet cycles after a control reset (7.3)
R11    serious   The core was sized from area after scan and repair, so it       Core from the trial netlist before scan at 54%                  Runs 03 and 04
                 starts at 46 to 50%, and the regions do not fit at the true
                 size
R12    serious   Lanes fill 84% of the middle band with 1,600 east-west wires,   Region widths from unit areas at 65%, lanes beside their        Run 04 (region density), runs 11
                 and the filter macro blocks the band                            banks, east field in three macro columns (8.1)                  to 18 (global route)
R13    moderate  A registered ``re_ready`` falls two beats late and loses a      ``re_ready`` falls while two slots are free (interface 2.1);    ``test=backpressure``,
                 kept RE; a registered ``rpt_ready`` repeats a beat              ``rpt_ready`` unregistered, see S3                              ``test=workload``
R14    moderate  The period's RSSI has no storage or path to the filter          SSI sum per {cell, beam} in the I+N word (5.1)                  `test=cancel`` (RSRQ)
                 R                                                               `
R15    moderate  -32768 negated in 16 bits stays -32768                          Clamp at capture and saturate after the subtract (2.3, 4.2)     ``test=cancel`` (full scale)
R16    moderate  Hold buffers and the reduction's held bins were left out of     Estimate raised to 53,500; hold buffers counted in the final    Run 01
                 the estimate                                                    utilization
R17    minor     Four 32-bit values and the cell's identity do not fit two       16-bit values in a fixed record layout (interface 4.1)          Every run's record check
                 64-bit beats
S1     serious   A strong cell of another DMRS shift is never cancelled from     Every cell of the carrier is in the order; a cell of another    ``test=shift``
                 the SSS REs, which hold every cell's SSS, so the weaker cell's  shift is correlated and cancelled on the SSS REs only and
                 SSS energy reads about 10 dB high                               gives no energies or record (4.1)
S2     serious   A discarded period-ending capture leaves its sums to be added   Capture count C per {cell, beam} normalizes the sums; a         ``test=period``
                 to the next period, and a discarded ordinary capture makes a    discarded EOP capture leaves a pending period end for its
                 period read low                                                 carrier, beam and shift (5.2, 5.4, 6.1)
S3     serious   A ``rpt_ready`` registered at its pin cannot tell the output    ``rpt_ready`` drives the output register's load control         ``test=backpressure``
                 register whether the beat at the pins was taken, so a beat      directly; the output stays registered, with 443 ps left after
                 repeats or is lost                                              the input delay and uncertainty (interface 4.3)
=====  ========  ==============================================================  ==============================================================  ================================

The reviewers also recomputed and found sound the 271 REs in 34 words per half, the 12 SSS and 20 DMRS bins, the pin counts against the edge lengths, the macro sizes and area (6,061 um2), the 46-cycle loop and the 782-cycle capture, the 7-cycle RSSI path, 12 free write slots per pass against 34 line writes, the crossing bound, ``scan_en`` per mode, and the SRAM clocks on the register tree.
