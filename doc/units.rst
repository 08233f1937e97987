==============================
Rochlitz-NCM unit interfaces
==============================

The units of the specification meet at the signals below. Every signal is on ``clk`` and is driven from a register unless the table says otherwise. Widths are in bits. A pulse is high for exactly one cycle.

1 Common signals
================

The top module ``rochlitz_ncm`` instantiates one ``ncm_reset`` per clock domain. Each holds an ``ncm_sync`` on the reset pin and one more register. The outputs below are active high.

=============  ==============================================================
Signal         Meaning
=============  ==============================================================
``rst``        Synchronous reset of the domain's logic
``rst_port``   Reset of the port handshake registers, one cycle ahead of ``rst`` and released with it
=============  ==============================================================

Clock gates use ``ncm_clock_gate`` (``clk``, ``enable``, ``scan_en``, ``gclk``). ``scan_en`` is the top-level pin.

2 Capture and scheduler
=======================

The capture (``ncm_capture``) claims halves and hands captures over to the scheduler (``ncm_sched``).

===================  =====  =========  ===========================================================
Signal               Width  From       Meaning
===================  =====  =========  ===========================================================
``half_free``        2      sched      Bit h is 1 while half h can be claimed
``cap_start``        1      capture    Pulse: header accepted and a free half claimed
``cap_half``         1      capture    Claimed half, valid with ``cap_start``
``cap_carrier``      3      capture    Header CARR, valid from ``cap_start`` to the next
``cap_beam``         3      capture    Header BEAM, likewise
``cap_shift``        2      capture    Header SHIFT, likewise
``cap_eop``          1      capture    Header EOP, likewise
``cap_done``         1      capture    Pulse: capture complete in frame and its last line written
``cap_rssi``         32     capture    The capture's RSSI, valid with ``cap_done``
``cap_abort``        1      capture    Pulse: framing error in a claimed capture, its half is free again
===================  =====  =========  ===========================================================

The scheduler clears ``half_free[h]`` in the cycle after ``cap_start`` claims half h at the latest, and the capture never claims a half in two consecutive cycles. A capture that claimed no half sends no ``cap_start``, ``cap_done`` or ``cap_abort``.

3 Capture and lanes
===================

The capture writes whole lines into the residual banks through the lanes' write ports.

===================  =====  =========  ===========================================================
Signal               Width  From       Meaning
===================  =====  =========  ===========================================================
``bank_free``        1      sched      Registered: a line write in this cycle is taken
``line_we``          1      capture    Write a line in this cycle (only while ``bank_free`` is 1)
``line_addr``        7      capture    Word address, bit 6 is the half
``line_data``        512    capture    Word for bank j in bits 64j + 63 to 64j
===================  =====  =========  ===========================================================

``line_we`` may be formed from ``bank_free`` and the capture's own registers. Each lane registers the write port inputs before the macro, so a line write reaches the macro one cycle after ``line_we``.

4 Processing and energy accumulator
===================================

The scheduler sends one result for every measured, non-stale cell, once its I+N is known. The handshake is valid and ready, and a result is held until it is taken or a ``cl_clear`` of its entry drops it.

===================  =====  =========  ===========================================================
Signal               Width  From       Meaning
===================  =====  =========  ===========================================================
``proc_start``       1      sched      Pulse: processing of a capture begins, before its first result
``proc_done``        1      sched      Pulse: the capture's half is released, after its closing pass or, without
                                       cells, with ``empty_start``
``empty_start``      1      sched      Pulse: a capture without cells is released, which takes its key's pending period end
``empty_key``        8      sched      {carrier, beam, shift} of that capture, valid with ``empty_start``
``proc_carrier``     3      sched      Capture's carrier, valid with ``proc_start``
``proc_beam``        3      sched      Capture's beam, valid with ``proc_start``
``proc_shift``       2      sched      Capture's shift, valid with ``proc_start``
``proc_eop``         1      sched      Capture's EOP, valid with ``proc_start``
``proc_rssi``        32     sched      Capture's ``cap_rssi``, valid with ``proc_start``
``res_valid``        1      sched      A result is offered
``res_ready``        1      energy     The result is taken at this edge (may be combinational), unless ``cl_clear``
                                       names its entry
``res_entry``        5      sched      Cell-list entry
``res_pci``          10     sched      PCI read with the cell set
``res_sss``          28     sched      e_sss of the cell
``res_dmrs``         29     sched      e_dmrs of the cell
``res_in``           29     sched      e_in of the cell
===================  =====  =========  ===========================================================

The accumulator takes every result of a capture whose EOP is 0 within 20 cycles. For a period-ending result it may hold ``res_ready`` low until the filter can take the period end, and the scheduler then holds the next pass.

5 Scheduler and register port
=============================

The register port (``ncm_regs``) reaches the cell list through the scheduler, which owns ``u_cell_list``.

=====================  =====  =========  ===========================================================
Signal                 Width  From       Meaning
=====================  =====  =========  ===========================================================
``cl_wr_req``          1      regs       Commit request, held until ``cl_wr_ack``
``cl_wr_entry``        5      regs       Entry, held with the request
``cl_wr_data``         46     regs       Entry bits, held with the request
``cl_wr_ack``          1      sched      Pulse: the entry is written and the flags are updated
``cl_rd_req``          1      regs       Read request, held until ``cl_rd_ack``
``cl_rd_entry``        5      regs       Entry, held with the request
``cl_rd_ack``          1      sched      Pulse: ``cl_rd_data`` is valid
``cl_rd_data``         46     sched      Stored bits with VALID replaced by the flag
``cl_clear``           1      sched      Pulse with a commit: clear energy and filter flags of the entry and drop
                                         its results in flight
``cl_clear_entry``     5      sched      Entry, valid with ``cl_clear``
``det_threshold``      32     regs       DETECT_THRESHOLD
``max_loop_clear``     1      regs       Pulse: a write to MAX_LOOP_CYCLES
``stat_half_busy``     2      sched      STATUS.HALF_BUSY
``stat_max_loop``      16     sched      MAX_LOOP_CYCLES
``stat_last_capture``  16     sched      LAST_CAPTURE_CYCLES
=====================  =====  =========  ===========================================================

The register port counts CAPTURES_DONE from ``proc_done``, and CAPTURES_DROPPED and FRAMING_ERRORS from the capture's ``cnt_dropped`` and ``cnt_framing`` pulses.

6 Scheduler and filter
======================

The scheduler reads the filtered RSRP for the order through the filter (``ncm_filter``), which owns ``u_filter_state`` and the filter valid flags.

=================  =====  =========  ===========================================================
Signal             Width  From       Meaning
=================  =====  =========  ===========================================================
``ord_req``        1      sched      Read request, held until ``ord_gnt``
``ord_addr``       8      sched      {entry, beam}
``ord_gnt``        1      filter     The request is taken at this edge (may be combinational)
``ord_valid``      1      filter     Pulse: answer to the oldest granted request
``ord_rsrp``       16     filter     Bits 31:16 of the RSRP filter state
``ord_fvalid``     1      filter     Filter valid flag of {entry, beam}
=================  =====  =========  ===========================================================

7 Accumulator, filter and report queue
======================================

=================  =====  =========  ===========================================================
Signal             Width  From       Meaning
=================  =====  =========  ===========================================================
``fin_valid``      1      energy     A period end is offered, withdrawn by a ``cl_clear`` of its entry
``fin_ready``      1      filter     The period end is taken
``fin_entry``      5      energy     Entry
``fin_pci``        10     energy     PCI
``fin_carrier``    3      energy     Carrier
``fin_beam``       3      energy     Beam
``fin_sat``        1      energy     OR of the two sticky bits
``fin_count``      5      energy     C
``fin_s``          32     energy     S
``fin_d``          32     energy     D
``fin_n``          32     energy     N
``fin_r``          32     energy     R
``filter_k``       4      regs       CONTROL.FILTER_K, taken with each period end
``beat_valid``     1      filter     A record beat for the queue
``beat_data``      64     filter     The beat
``queue_room``     1      report     The queue can take a whole record (two beats)
=================  =====  =========  ===========================================================

The filter writes the two beats of a record in consecutive cycles, and only after ``queue_room`` was 1.
