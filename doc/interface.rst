==============================
Rochlitz-NCM interface
==============================

Rochlitz-NCM is seen from outside through four edges: the RE stream on the west edge, the report and RSSI streams on the east edge, the register port on the north edge, and clocks, resets and scan on the south edge. This document gives every port, word layout and register, and the outcome wherever two requests can meet on one address or resource. The specification gives the arithmetic behind each field.

1 Ports
=======

All ports are registered next to their pins, except the clocks, the resets and ``rpt_ready`` (section 4.3). The west and east ports are timed on ``clk``, the north ports on ``ctrl_clk``.

The table below lists every port of the top module ``rochlitz_ncm``.

==========================  =====  =====  ==========  ============================================
Port                        Dir    Width  Clock       Function
==========================  =====  =====  ==========  ============================================
``re_valid``                in     1      clk         RE stream beat valid
``re_data``                 in     64     clk         Header fields or one RE for two antennas
``re_tag``                  in     16     clk         Header flag or RE position and flags
``re_ready``                out    1      clk         Block accepts a beat at the next edge
``rpt_valid``               out    1      clk         Report beat valid
``rpt_data``                out    64     clk         Report beat
``rpt_ready``               in     1      clk         Controller accepts the report beat
``rssi_valid``              out    1      clk         RSSI word valid, one cycle per word
``rssi_data``               out    32     clk         RSSI word of one symbol
``reg_req``                 in     1      ctrl_clk    Register request (four-phase)
``reg_we``                  in     1      ctrl_clk    Write when 1, read when 0
``reg_addr``                in     12     ctrl_clk    Byte address, bits 1:0 ignored
``reg_wdata``               in     32     ctrl_clk    Write data
``reg_ack``                 out    1      ctrl_clk    Register acknowledge (four-phase)
``reg_rdata``               out    32     ctrl_clk    Read data, valid while ``reg_ack`` is 1
``clk``                     in     1      --          Core clock, 941 ps (833 ps in the speed grade)
``ctrl_clk``                in     1      --          Control clock, 4.0 ns, asynchronous to clk
``rst_n``                   in     1      --          Core reset, active low, asynchronous
``ctrl_rst_n``              in     1      --          Control reset, active low, asynchronous
``scan_en``                 in     1      --          Scan shift enable, 0 in functional mode
``scan_in``                 in     9      --          Scan chain inputs
``scan_out``                out    9      --          Scan chain outputs
==========================  =====  =====  ==========  ============================================

The edge counts are 82 pins west, 99 east, 79 north and 23 south. In the RTL ``scan_out`` is driven low and ``scan_in`` is unread. The chains are stitched in the layout (specification, section 8.3).

2 RE stream (west)
==================

2.1 Handshake
-------------

A beat transfers at a rising edge of ``clk`` at which both ``re_valid`` and ``re_ready`` are 1. ``re_valid`` may fall again before its beat transfers. ``re_ready`` comes from a register. It falls while at least two RE slots are still free in the staging lines, so no beat offered after it falls is lost. It is 0 while the core is in reset and in the first cycle after the reset ends. ``re_ready`` does not depend on ``rpt_ready``. It can fall for at most 14 consecutive cycles while the lanes write a pass back, which happens only while the other half is processed (specification, section 2.2).

2.2 Capture framing
-------------------

A capture is one header beat followed by the 720 RE beats of SSB symbols 1 to 3, symbol by symbol in increasing subcarrier order (240 beats each). The header is recognised by ``re_tag[15]``.

The header beat carries the fields below in ``re_data``. Other bits of ``re_data`` and ``re_tag[14:0]`` are ignored.

============  =====  ================================================
Bits          Name   Meaning
============  =====  ================================================
2:0           CARR   Carrier index, 0 to 7
5:3           BEAM   SSB index (beam), 0 to 7
7:6           SHIFT  DMRS shift v of the capture, 0 to 3
8             EOP    Last capture of this carrier, beam and shift in the measurement period
============  =====  ================================================

An RE beat has ``re_tag[15]`` at 0 and the tag fields below.

============  ========  ================================================
Tag bits      Name      Meaning
============  ========  ================================================
15            HEADER    0 for an RE beat
14:13         SYMBOL    SSB symbol, 1 to 3
12:5          SC        Subcarrier, 0 to 239
4             KEEP      RE belongs to SSS or to the capture's DMRS shift
3             LAST_SYM  Last RE of the symbol (subcarrier 239)
2             LAST_CAP  Last RE of the capture (symbol 3, subcarrier 239)
1:0           --        Reserved, must be 0
============  ========  ================================================

An RE beat's ``re_data`` holds antenna 0 I in bits 15:0, antenna 0 Q in 31:16, antenna 1 I in 47:32 and antenna 1 Q in 63:48, each 16-bit two's complement. The value -32768 is clamped to -32767 on entry.

After a header the block expects symbol 1, subcarrier 0, then every subcarrier in order to 239, then symbols 2 and 3 alike. An RE beat is in frame when SYMBOL and SC equal the expected values, KEEP equals the expected keep flag (specification, section 2.1), LAST_SYM is 1 exactly at subcarrier 239 and LAST_CAP is 1 exactly at symbol 3, subcarrier 239. A beat that is out of frame, or a header before LAST_CAP, is a framing error. The capture is then discarded and FRAMING_ERRORS counts it. A header that arrives early starts a new capture. No capture is open after reset, after a framing error and after a capture's last RE. Beats that are not headers are dropped without a count while no capture is open.

3 RSSI stream (east)
====================

For each symbol of every capture that is received complete and in frame, the block drives ``rssi_valid`` high for one cycle with the symbol's RSSI word on ``rssi_data``. ``rssi_data`` is the sum over the symbol's 240 REs of the squares of all four clamped components, shifted right by 8 bits. The word fits 32 bits for every input. A discarded capture still gives RSSI words for the symbols completed before its framing error, and a capture that finds no free half gives all three.

The word of a symbol leaves at most 7 cycles after its last RE is accepted. If that RE transfers at edge n, ``rssi_valid`` is 1 in the cycle after edge n + 7 at the latest. The RSSI path never waits and has no backpressure.

4 Report stream (east)
======================

4.1 Record layout
-----------------

A record is two 64-bit beats, beat 0 first. Every beat carries its beat index in bit 0 and the record sequence number in bits 8:1, so a controller can drop an unpaired beat after a core reset. The sequence number counts records modulo 256 from 0 after a core reset.

The fields of beat 0 are listed below.

============  ========  ================================================
Bits          Name      Meaning
============  ========  ================================================
0             INDEX     0
8:1           SEQ       Record sequence number
13:9          ENTRY     Cell-list entry, 0 to 31
23:14         PCI       Physical cell identity
26:24         CARR      Carrier
29:27         BEAM      Beam
30            SAT       Reserved flag, reads 0 (section 4.2)
35:31         COUNT     Captures in the measurement period, 1 to 31
47:36         --        0
63:48         RSRP      Filtered RSRP, signed Q8.8 log2 units
============  ========  ================================================

The fields of beat 1 are listed below.

============  ========  ================================================
Bits          Name      Meaning
============  ========  ================================================
0             INDEX     1
8:1           SEQ       Record sequence number, equal to beat 0's
15:9          --        0
31:16         RSSI      Filtered RSSI, signed Q8.8 log2 units
47:32         RSRQ      Filtered RSRQ, signed Q8.8 log2 units
63:48         SINR      Filtered SINR, signed Q8.8 log2 units
============  ========  ================================================

4.2 Reserved flag
-----------------

SAT is the logical OR of the sticky bits of the entry's SSS-energy and DMRS-energy words. The frozen design writes those bits as 0, so SAT reads 0.

4.3 Handshake
-------------

A beat transfers at a rising edge at which ``rpt_valid`` and ``rpt_ready`` are both 1. ``rpt_valid`` and ``rpt_data`` come from registers. ``rpt_ready`` is not registered at its pin. It goes straight into the load control of the output register, because a registered ready cannot tell the output register whether the beat at the pins was taken. With ``rpt_ready`` held at 1 the block gives one beat a cycle while beats are queued, and never repeats or loses a beat for any pattern of ``rpt_ready``. ``rpt_valid`` stays 1 and ``rpt_data`` stays unchanged until the beat transfers. A beat is never withdrawn, except by a core reset, which drops ``rpt_valid`` in the first reset cycle.

A full report queue stalls only the filter and the passes of a period-ending capture (section 6.3). Records are never dropped.

5 Register port (north)
=======================

5.1 Handshake
-------------

The port uses a four-phase handshake on ``ctrl_clk``. The controller drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req`` in the same ``ctrl_clk`` cycle or later, and it holds them until ``reg_ack`` is 1. The block raises ``reg_ack`` when the access is done and holds ``reg_rdata`` while ``reg_ack`` is 1. The controller then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is 0.

An access takes about 8 ``ctrl_clk`` cycles, since the request and the acknowledge each cross a two-flop synchronizer. The controller must not change ``reg_we``, ``reg_addr`` or ``reg_wdata`` while ``reg_req`` is 1.

5.2 Register map
----------------

Registers are 32 bits at word addresses. Unmapped addresses read 0 and ignore writes, and are acknowledged like any other. Bits that the table does not list read 0 and ignore writes (CONTROL bits 31:4, STATUS bits 31:3, CELL_HI bits 31:14 and bits 31:16 of the counters). All registers except the cell list are reset by the core reset. The registers are listed below.

=============  =====================  ======  =============  ==========================================
Address        Name                   Access  Reset          Content
=============  =====================  ======  =============  ==========================================
0x000          ID                     RO      0x4E434D01     Block identifier and version
0x004          CONTROL                RW      0x00000004     Bits 3:0 FILTER_K, the filter weight 2^-K
0x008          DETECT_THRESHOLD       RW      0x00000000     Cancel a cell whose energy reaches this
0x00C          STATUS                 RO/W1C  0x00000001     Bit 0 CORE_RESET (W1C), bits 2:1 HALF_BUSY (RO)
0x010          CAPTURES_DONE          RO/WC   0x00000000     Bits 15:0, captures whose processing ended, wraps
0x014          CAPTURES_DROPPED       RO/WC   0x00000000     Bits 15:0, captures with no free half, saturates
0x018          FRAMING_ERRORS         RO/WC   0x00000000     Bits 15:0, captures discarded for framing, saturates
0x01C          MAX_LOOP_CYCLES        RO/WC   0x00000000     Bits 15:0, longest first-read to first-read
                                                             interval, saturates at 0xFFFF
0x020          LAST_CAPTURE_CYCLES    RO      0x00000000     Bits 15:0, length of the last processed capture,
                                                             saturates at 0xFFFF
0x400 + 8e     CELL_LO[e]             RW      --             Bits 31:0 of cell-list entry e, e = 0 to 31
0x404 + 8e     CELL_HI[e]             RW      --             Bits 45:32 of entry e in bits 13:0
=============  =====================  ======  =============  ==========================================

RO/WC registers clear on any write. W1C bits clear where a 1 is written. CORE_RESET is 1 after every core reset, so software can tell that the cell list must be written again. HALF_BUSY bit 1 is half A and bit 2 is half B, each 1 while the half is being filled, waits or is processed. CAPTURES_DONE counts every capture whose processing ended, with or without cells. HALF_BUSY and the counters follow their events (a header, the beat that ends or breaks a capture, the end of a closing pass or the release of a capture without cells) within 40 ``clk`` cycles.

MAX_LOOP_CYCLES is the largest interval, in ``clk`` cycles, between the first residual read of one pass and the first residual read of the next pass of the same capture. LAST_CAPTURE_CYCLES counts from the first residual read of a capture's first pass to the end of its closing pass, the cycle in which the half is released.

5.3 Cell list
-------------

The cell list holds 32 entries of 46 bits, stored in one SRAM. The fields of an entry are listed below.

============  ========  ================================================
Bits          Name      Meaning
============  ========  ================================================
9:0           PCI       Physical cell identity, 0 to 1007
12:10         CARR      Carrier
17:13         RANK      Software rank, lower is processed first
18            VALID     Entry is in use
45:19         --        Stored and read back, no function
============  ========  ================================================

A write to CELL_LO[e] only loads a holding register, shared by all entries. The holding register is not reset, so after a core reset CELL_LO is written before CELL_HI. A write to CELL_HI[e] commits the 46-bit entry (CELL_HI data bits 13:0 above the held 32 bits) to entry e in one SRAM write. A read of CELL_LO[e] or CELL_HI[e] returns the stored bits, with VALID replaced by the entry's valid flag. The valid flags are cleared by a core reset, and the SRAM content is then undefined until the entry is written again.

6 Where requests meet
=====================

6.1 Cell-list write during a capture
------------------------------------

A capture takes its cell set and order in the cell-set read that follows its header (specification, section 4.1). A commit to entry e marks e stale in every capture that holds it, filling or in processing. A stale cell is still correlated and cancelled with the parameters read for the capture, but its energies are not accumulated and it gives no record in that capture. The commit also clears the energy and filter valid flags of {e, beams 0 to 7}, so the next measurement of entry e starts a new period and a new filter. A commit that lands before the read of entry e takes effect in the capture. Whether a commit made during the read lands before or after the read of its entry is free.

6.2 Register access during a core reset
---------------------------------------

The block does not acknowledge while the core is in reset. A request raised during a core reset is served after the reset ends, from the reset values. An access whose request is lowered before it is acknowledged is abandoned without an acknowledge. A core reset during an access whose acknowledge is already high keeps ``reg_ack`` and ``reg_rdata`` until the request falls, because the core clears them only while the synchronized request is low.

6.3 Report backpressure
-----------------------

With ``rpt_ready`` low the report path fills after 32 to 34 records. When it cannot take a record, the filter stops, and so do the passes of a capture whose header had EOP. The capture, the RSSI stream and ``re_ready`` are not affected. Captures that arrive while both halves are busy are discarded and counted in CAPTURES_DROPPED.

6.4 No free half
----------------

A header that arrives while both halves are busy still opens a capture for RSSI and framing. The capture is discarded at its end and counted in CAPTURES_DROPPED. Such a capture with a framing error is counted in FRAMING_ERRORS only, not in CAPTURES_DROPPED. If its header had EOP, the period end is kept pending for its carrier, beam and shift (specification, section 5.4).

6.5 Two passes of ordering and filtering
----------------------------------------

The order of a capture is read from the filter state with its cell set (section 6.1). If the capture in processing updates the same {cell, beam} after the read, the order uses the older value. This happens only when two consecutive captures have the same beam, and which value is used is free. The read sees either the old filter valid flag with the old state or the new flag with the new state.

7 Resets
========

Each domain has its own reset pin. A reset of one domain alone has the effects listed below.

==============  ================================================================================
Reset           Effect
==============  ================================================================================
``rst_n``       The open capture, the passes and the report queue are emptied. ``re_ready``,
                ``rpt_valid`` and ``rssi_valid`` fall in the first reset cycle. The cell-list,
                energy and filter valid flags are cleared. The registers take their reset
                values, with STATUS.CORE_RESET at 1. The control side is not reset.
``ctrl_rst_n``  The register port returns to idle: ``reg_ack`` falls and an access in flight is
                abandoned. Whether an abandoned write has landed is free. After the reset ends
                the port forwards no request until its acknowledge synchronizer has read 0 for
                three cycles. The core is not reset.
==============  ================================================================================

No port accepts a transfer in a cycle in which the logic behind it is in reset. The reset pins pass a two-flop synchronizer and one more register. ``re_ready``, ``rpt_valid`` and ``rssi_valid`` are therefore 0 from the third ``clk`` edge after ``rst_n`` falls until at least the fourth ``clk`` edge after it rises, and the first beat after a core reset can transfer at the fifth edge. ``reg_ack`` behaves alike on ``ctrl_clk`` after ``ctrl_rst_n``. Because that synchronizer is a plain two-flop one, a pulse whose fall meets the setup window of its only edge can be lost, and nothing is reset while the clock is stopped. A reset pulse must therefore span at least two rising edges of its own clock, and the clock must run while the reset is low.

8 Saturation flag
=================

With the late change (specification, section 11) SAT is no longer reserved, and this section replaces section 4.2. The field is listed below.

============  ========  ================================================
Bits          Name      Meaning
============  ========  ================================================
30 (beat 0)   SAT       1 when S, D, N or R of the period saturated
============  ========  ================================================

SAT is the OR of the sticky bits of the entry's SSS-energy and DMRS-energy words at the period end. It describes one period, so the next record of the same cell and beam reads 0 unless its own period saturates. A saturated sum is held at 2^32 - 1, below its true value, and so are the rsrp_m, rssi_m or in_m computed from it. The record layout, the handshake and every other field are unchanged.

9 Revision 2
============

Revision 2 of the block changes the two registers below and nothing else (specification, section 12). The handshake, the record layout and every other register are unchanged.

=============  ==========  ======  ==========  ===========================================================
Address        Name        Access  Reset       Content in revision 2
=============  ==========  ======  ==========  ===========================================================
0x000          ID          RO      0x4E434D02  Block identifier and version
0x00C          STATUS      RO/W1C  0x00000001  Bit 0 CORE_RESET (W1C), bits 2:1 HALF_BUSY (RO),
                                               bit 3 REPORT_STALL (W1C)
=============  ==========  ======  ==========  ===========================================================

REPORT_STALL is set in every ``clk`` cycle in which the layer-1 filter is held because the report path cannot take a record, which happens only while ``rpt_ready`` has been held low long enough to fill the report queue (section 4.3). It stays set until software writes 1 to bit 3. When a stall and such a write fall in the same ``clk`` cycle, the stall wins and the flag stays 1, so a write of 1 during a continued stall leaves it set. Writes of 0 to bit 3 and writes to other bits leave it unchanged.

A core reset alone clears REPORT_STALL, together with the other core registers, and sets CORE_RESET. A control reset alone leaves REPORT_STALL as it is. An access in the first cycle allowed after either reset returns the flag as this section states.

