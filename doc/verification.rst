==============================
Rochlitz-NCM verification plan
==============================

The block is verified at its ports by one self-checking testbench (``tb/ncm_tb.sv``) against the reference model (``model/ncm_model.py``). The model computes every record and RSSI word of the specification bit for bit, and its generator (``model/gen_cases.py``) writes the testbench's input and expected output into ``tests/cases/``. The testbench sees only ports. It checks every report beat and RSSI word in order, the handshake rules at every port, the latencies, and the register values that a case states.

1 Case files
============

A case is a text file ``tests/cases/NAME.txt`` of commands, one per line, run in order. Fields are hexadecimal without a prefix. A line that starts with ``#`` is a comment. The commands are listed below.

====================  ==========================================================================
Command               Action
====================  ==========================================================================
``wr A D``            Register write of D to address A, waits for the acknowledge to fall
``rd A D M``          Register read of address A, checks that the data ANDed with M equals D
``rdrange A L H``     Register read of address A, checks that bits 15:0 of the data lie between
                      L and H
``wrbg A D``          Register write started in the background, the commands go on at once
``hdr D``             Header beat with ``re_data`` = D
``re D``              RE beat with ``re_data`` = D and the tag of the next position in frame
``beat T D``          Beat with explicit ``re_tag`` = T and ``re_data`` = D (framing cases)
``idle N``            N cycles with ``re_valid`` low
``pace N``            From now on a header is offered no earlier than N cycles after the previous
                      header was accepted (0 turns pacing off)
``rpt D``             Expected next report beat (64 bits)
``rssi D``            Expected next RSSI word (32 bits)
``drain``             Wait until every expected beat and word has arrived and HALF_BUSY reads 0
``corereset N``       Hold ``rst_n`` low for N cycles at once, then forget the expected beats
                      and words that have not arrived
``ctrlreset N``       Hold ``ctrl_rst_n`` low for N ``ctrl_clk`` cycles at once
``ackreset N``        Wait until ``reg_ack`` is 1, then hold ``ctrl_rst_n`` low for N ``ctrl_clk``
                      cycles
``ready P``           Set the ``rpt_ready`` pattern: ``1`` always, ``0`` never, ``r`` random,
                      ``011`` repeating 0, 1, 1
====================  ==========================================================================

``re`` computes the tag from the position in the capture and the header's shift, following the interface document, section 2.2. Beats are offered back to back unless ``idle`` separates them. Expected beats are checked as they arrive, so ``rpt`` and ``rssi`` lines may stand before the traffic that causes them.

2 Runs
======

The bench runs are listed below. Each is one plusargs entry of the design description, and all of them together take under 40 seconds in the simulator's two-state build. The design check of the sign-off allows at most twelve runs, and the testbench takes one case per run. The five fault scenarios therefore run as the last segment of a host case, after a core reset, and the host's own scenarios stay as they were.

======================  ==============================================================================
Run                     Content
======================  ==============================================================================
``test=workload``       Sustained 16-cell captures with period ends on every beam, ``rpt_ready`` high.
                        Prints FIGURE capture_cycles, loop_cycles and rssi_latency, and gives the
                        activity for power
``test=cancel``         Two- and three-cell captures, beam order flip, RSRQ with two beams, full
                        scale with -32768 components, components one bit above -32768 and 0 in
                        every position, then the filter race segment
``test=framing``        Dropped RE, early LAST_CAP, extra kept RE, header in mid-capture, dropped
                        RE while the cell set is read, then the early abort segment
``test=backpressure``   ``rpt_ready`` low across two periods, then random and 0-1-1 patterns
``test=core_reset``     Core reset in mid-capture and during a report, captures before the cell
                        list is written, access in the first cycle after the reset
``test=ctrl_reset``     One-cycle control reset during an acknowledge, read in the first cycle after
``test=cell_list``      Cell-list writes during a capture, a cell replaced between periods, then
                        the commit race segment
``test=period``         Discarded period-ending capture, count normalization
``test=shift``          Strong cell of another DMRS shift cancelled from the SSS
``test=registers``      Register map, reset values, write clears and unmapped addresses,
                        MAX_LOOP_CYCLES cleared by a write, then the long capture segment
``test=full_list``      All 32 entries in one carrier with tied and filtered keys, periods of two
                        captures on every beam, back-to-back captures in both halves, a one-cell
                        capture ahead of a 31-cell set read, headers in mid-capture during the
                        set read, one of them with a commit that lands in the next set read,
                        then the empty capture segment
======================  ==============================================================================

The fault segments are listed below. Each starts with the comment line ``# NAME: title`` after its core reset.

=================  ===============  =============================================================================
Segment            Host case        Content
=================  ===============  =============================================================================
``early_abort``    ``framing``      Framing error in the seventh RE of a capture whose header follows the last
                                    RE of another, then a capture of another carrier, whose 25 entries must
                                    each be processed once
``empty_capture``  ``full_list``    Capture without cells right behind a 32-cell capture, which frees its half
                                    at hand-over for a period-ending capture during the passes
``long_capture``   ``registers``    Period-ending capture held by the full report path for over 65,535
                                    cycles, then MAX_LOOP_CYCLES cleared by a write
``commit_race``    ``cell_list``    Cell-list commits to the cells at positions 1, 3 and 6 of a period-ending
                                    capture with FILTER_K 15, the first while its cell's result is in flight
``filter_race``    ``cancel``       A setup capture that gives six weight cells and four order entries a
                                    filter state, the order entries written again, then one period-ending
                                    capture in which CONTROL writes of FILTER_K 8 to 4, 4 to 8 and 8 to 4
                                    land during the updates of its first, fourth and sixth period ends, and
                                    an order read 2 cycles after the last write, which meets the update of
                                    its ninth cell
=================  ===============  =============================================================================

The core reset ahead of a segment is not of a fixed length. ``clk`` and ``ctrl_clk`` return to one phase every 4,000 ``clk`` cycles, and each reset is long enough (1,088 to 3,906 cycles) that the segment's commands, from its second one on, start at the same phase as in a run of the scenario alone. The race idle counts below were swept in such runs, so they hold in the host unchanged. A change to a host case ahead of its segment moves that phase, and the reset length must then be found again in simulation.

A race that the interface allows two outcomes for is fixed in its case by a comment line of the form ``# place ...``, which the model reads and the testbench skips. The race cases state the outcomes below, and their landing cycles were found by sweeping the idle cycles in simulation. A register write lands on a ``ctrl_clk`` edge, so the commit race and the CONTROL writes align their capture to that clock by one extra idle cycle ahead of its header. The speed grade runs the same cases with a 833 ps ``clk``, at which a commit's two writes take about 13 ``clk`` cycles more than at 941 ps. The commit race therefore lands each commit later in the capture at 833 ps, and its idle counts were swept at both periods. In the filter race the order entries are written again ahead of that idle cycle. Its CONTROL writes keep the idle cycles that were swept before and were checked again in simulation, and the gap ahead of its order read was swept with the three captures in place.

======================  ======================================================================
Race                    Stated outcome and reason
======================  ======================================================================
Commit                  The commit at position 1 is taken ahead of its cell's result (no record,
                        a new period and a new filter), because it lands before the filter has
                        taken the result and a commit must catch its entry's results up to the
                        state write. The commits at positions 3 and 6 are taken after their
                        cells' results (a record filtered from the old state, then a new
                        period), because they land after the state write at both periods
CONTROL write           The update that a write meets takes the older FILTER_K in all four
                        values, because the filter takes the weight once, before the first
                        value, which the write lands after. Every field differs between the
                        two weights, so a mix matches neither record
Order read              The read takes the new keys of the entries whose update was written
                        before it and the older keys of the rest. The weight cells keep their
                        filtered keys ahead of the order entries, and the first filtered RSRP
                        of the order entries falls in rank order, so every such mix gives the
                        order 0 to 9, whichever side of the read the update of entry 8 falls.
                        The setup capture leaves each order entry a word well above its new
                        key, so a valid flag read with the old SRAM word moves entry 8 ahead
                        of entry 5
Set read                The commit of entry 0 is taken ahead of the one-cell capture's read
                        of entry 0 (a record from a new filter), because it lands before that
                        read begins. Read first would leave the cell stale and give no record
======================  ======================================================================

The commits of the commit race land as listed below, in ``clk`` cycles after the scheduler passes the committed cell's result on. The filter's state write of that result is at cycle 17, so a commit is taken ahead of the result up to cycle 17 and after it from cycle 18. The commit at position 1 is the one that meets its result in flight, and the design before the repair gives a record for it.

========  =========  ===========  ===========
Position  Outcome    At 941 ps    At 833 ps
========  =========  ===========  ===========
1         Ahead      5            12
3         After      28           45
6         After      30           61
========  =========  ===========  ===========

The set-read commit is written in the background during a 31-cell capture, whose header is followed after 127 RE beats by the one-cell capture's header on the same half. The framing error ends the long capture's sort while it waits for the order read of entry 10, and that read is still answered in the cycle after the one-cell capture's start. The commit lands in exactly that cycle, 3 ``clk`` cycles after ``cap_abort``, at 941 ps and at 833 ps, and the new read of entry 0 begins two cycles later. A design that took the ended sort for the read of the half would hold entry 0 stale there and give no record. The window is one cycle wide, so the idle cycles ahead of the capture were swept to a register clock phase at which the write at beats 116 to 119 lands in it at both periods. The idle cycles after the one-cell capture are shortened by as many cycles as the scenario adds, so the captures that follow, and the empty capture segment, keep their cycles.

Two rules of the repaired design are not shown by a case. The pending period end that a capture without cells takes at its release, in capture order, is not exercised by a case. A commit during a capture without EOP gives the same records whichever side of the result it lands, so the rule for a capture without EOP has no case that shows a fault.

In a four-state simulation the clock gates take the behavioural model in ``tb/cells``, which follows the cell's Liberty function.

After a drain, a case reads LAST_CAPTURE_CYCLES against the range of the specification, section 4.6, with n taken from the last capture that had cells. It also reads MAX_LOOP_CYCLES against 34 to 46 cycles, the 34 reads of a pass and the loop interval. Both reads are left out where a capture was handed over while ``rpt_ready`` was not held at 1, because its passes may then stall. The long-capture segment instead reads both at 0xFFFF, after a stall long enough that each count certainly exceeds 65,535 cycles.

3 Figures
=========

The workload run prints the lines below, which the sign-off command reads.

====================================  ==================================================================
Line                                  Measured as
====================================  ==================================================================
``FIGURE capture_cycles N``           LAST_CAPTURE_CYCLES read after the last 16-cell capture. The
                                      run also checks at the ports that captures paced at 799 cycles,
                                      header to header, are never dropped (CAPTURES_DROPPED reads 0)
``FIGURE loop_cycles N``              MAX_LOOP_CYCLES read at the end of the run
``FIGURE rssi_latency N``             Largest number of edges from a symbol's last accepted RE to the
                                      edge before ``rssi_valid`` is seen high, over the run
====================================  ==================================================================
