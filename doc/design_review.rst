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
R5     serious   A capture with no cell never returns its half, and after two    A capture without cells returns its half                        ``test=core_reset``
                 such captures ``re_ready`` stays low                            at hand-over; STATUS shows a core reset
                                                                                 (2.4, interface 5.2)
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
R12    serious   Lanes fill 84% of the middle band with 1,600 east-west wires,   Region widths from unit areas at 65%, lanes beside their        Run 04 (region density)
                 and the filter macro blocks the band                            banks, east field in three macro columns (8.1); failed in runs
                                                                                 11 to 24, see R12a
R12a   serious   The three-column east field leaves every eastbound route one    East field laid out from its data flow: filter state flush      Run 38 (global route 0, router 0)
                 48 um passage under the filter-state SRAM; global route         with the north-east corner facing west, report and RSSI pins    and run 41 (whole sign-off)
                 overflows there and the router, DRC, LVS and most timing        on the free south part of the east edge, report queue beside
                 failures of runs 11 to 24 sit in it                             them, energy SRAMs on the north and south edges (8.1)
R13    moderate  A registered ``re_ready`` falls two beats late and loses a      ``re_ready`` falls while two slots are free (interface 2.1);    ``test=backpressure``,
                 kept RE; a registered ``rpt_ready`` repeats a beat              ``rpt_ready`` unregistered, see S3                              ``test=workload``
R14    moderate  The period's RSSI has no storage or path to the filter          RSSI sum R per {cell, beam} in the I+N word (5.1)               ``test=cancel`` (RSRQ)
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

Review of the east field
========================

The east field was laid out again after runs 11 to 24 (R12a). The new floorplan section of the specification (8.1) was then reviewed independently, from the requirements and the specification only, by working each data path and channel through the new field. The findings and their dispositions are listed below.

=====  ========  ==============================================================  ==============================================================
ID     Severity  Failing case                                                    Disposition
=====  ========  ==============================================================  ==============================================================
E1     serious   The channel table counted 79 east pins, but the interface has   Table corrected to 99 pins (23.5 um at 0.24 um pitch, within
                 99 (report 64 + valid + ready, RSSI 32 + valid)                 the free 48.5 um of the edge); the layout always placed 99
E2     moderate  The middle band's track count leaned on M6 over the SRAMs, so   Band counted on its own M2, M4 and M6 tracks (about 2,600,
                 nets riding there would load the channels where they drop       40%); run 38 routed with no overflow
E3     moderate  Room for the late change is only a density, which hold          The partial blockage at 45% holds the accumulator column at
                 buffers and sizing could fill before the change                 placement; its density on the final database is reported in
                                                                                 the run record
E4     moderate  If the frozen RTL writes the sticky bits as constants,          Checked: SAT reaches the filter from the SRAM read data
                 synthesis could fold SAT and its nets away, and the change      (``fin_sat`` from bit 63 of both words), and registers are
                 would need new nets outside the accumulator                     kept, so the path stays in the netlist
E5     minor     The filter channel is 16.544 um, not 16.6, and the halo was     Width corrected; halos of 1.08 um are stated, leaving a
                 not stated, so the tapped-row rule could not be checked         14.38 um tapped row piece
E6     minor     The report strip's load left out the east pins and the strip's  Load corrected to 28% and the entrance above the queue added
                 only low-metal entrance above the queue                         (15%)
E7     minor     With the RSSI pins low, their wires would cross the queue's     Report pins placed low beside the queue, RSSI pins above them
                 read wiring in the strip
E8     minor     The M6 reserve was not stated                                   Stated: no global-route reserve on M6, straps take about 12%
=====  ========  ==============================================================  ==============================================================

The review also recomputed and found sound the region widths, the band height, the accumulator and filter channel loads, the orientation of every macro toward its logic, the hold-buffer room at each pin side, the tapped rows, and the reach of the RSSI stages and of the stall from the accumulator to the scheduler.

Review of release 1.3
=====================

Section 8.4 of the specification (spare cells), section 12 (revision 2) and the amended sentences of section 8.2 and 8.3 (SRAM clock lead and chains by leaf, from release 1.2) were reviewed by reading, from the requirements and the specification only, by one reviewer who had no part in them. The findings and the release 1.2 change that the review covered are listed below.

=====  ========  ==============================================================  ==============================================================  ================================
ID     Severity  Failing case                                                    Fix                                                             Covered by
=====  ========  ==============================================================  ==============================================================  ================================
L1     change    Clocked with their leaf, the SRAM inputs (50 ps of hold at      Each SRAM is clocked about 40 ps ahead of the registers of its  Runs 64 to 66 (leads 32.5 to
                 every corner) took 3,562 hold buffers in release 1.1's flow;    nearest leaf at FF (section 8.2); every path into or out of an  52.6 ps at FF), hold census of
                 the plan had kept SRAM clocks with their flops                  SRAM keeps over 350 ps of setup slack at SS                     releases 1.2 and 1.3, whole
                                                                                                                                                 sign-off runs
M1     serious   Spare flops off the chains, with SE and SI tied, fail the       Spare flops are stitched into their leaf's chain like every     Floorplan check (spare-scan,
                 floorplan check's scan rules, stop the stitcher on tied SI      flop, SE on ``scan_en``, only D tied low; revision 2            chains) on the clock tree
                 pins, and leave revision 2's flag register outside full scan    reconnects D alone                                              stage; scan shift through all
                                                                                                                                                 nine chains on all three
                                                                                                                                                 netlists
M2     moderate  With whole pin channels excluded, the 20 um reach fails in the  Only the 8 um strip beside the pins is excluded; clusters       Floorplan check (spare-reach,
                 bank pin channels and the filter channel (33 and 41 um)         stand in pin channels where they fit, and a 45 um reach holds   worst cell and channel) in the
                                                                                 where they do not                                               run record
M3     minor     Spare flops held against changes before the tree is built stop  Gates, ties and tie nets are held from insertion, the flops     Clock tree stage of the first
                 the tree builder, so they never join a leaf                     only after the tree and the chains are built                    run with spares; floorplan
                                                                                                                                                 check (spare-scan: every spare
                                                                                                                                                 flop on a leaf)
=====  ========  ==============================================================  ==============================================================  ================================

The review also found sound the revision 2 function from about 25 to 40 spare gates of 3 to 5 clusters, the set-over-clear rule of the flag, the ID bits, the long stall net at SS (about 500 ps of 913), hold on the new paths, the SRAM clock lead against setup at SS, the spare area (0.73%), clock power and IR drop, and the late change beside the spares.

The clock gate feed rule of section 8.2, which this release added after that review, was reviewed in the same way by a second reviewer who had no part in it. Its findings are listed below. The rule as landed has no bound on the early side and does not choose the SRAM feeds again, so L2 and L4 stay open in the flow, and the rows give what the release layout (run 81) and its sign-off show instead.

=====  ========  ==============================================================  ==============================================================  ================================
ID     Severity  Failing case                                                    Fix                                                             Covered by
=====  ========  ==============================================================  ==============================================================  ================================
L2     serious   A gate fed one level higher can arrive early by the level's     Open in the flow: a move is not bounded on the early side.      Clock tree stage's gate report
                 delay less its lateness, which makes hold paths out of its      After the second round the gated branches lie between -9.9 and  (run 81), sign-off hold at SS,
                 registers, and the rule measures only lateness at FF.           +17.9 ps of the free registers' mean at FF, and hold is met at  TT and FF (runs 82 and 88)
                                                                                 every corner.
L3     moderate  A moved gate loads the higher net, which delays the other       The arrivals are measured again before the second round. Clock  Sign-off clocks check (runs 82
                 branches under it, moves the mean and can raise clock slew.     slew at TT is 36.8 ps against 60 ps.                            and 88)
L4     moderate  The SRAM feeds are chosen before the moves, so a leaf that      Open in the flow: the feeds are not chosen again. The SRAM      Hold census of release 1.3
                 comes earlier shortens its SRAM's lead and brings hold buffers  pins' hold buffers rose from 7 (release 1.2) to 57 (run 81).    (``runs/census/``)
                 back on the SRAM inputs.
L5     moderate  An earlier clock at a gate shortens the setup slack of its      The enable pin is a setup check of the integrated gate cell,    Sign-off setup at SS (runs 82
                 enable path.                                                    met within the block's worst slack of +40.1 ps at SS.           and 88)
L6     minor     A move that overshoots can take port registers past the 30 ps   Port register skew is 25.8 ps at SS in sign-off.                Sign-off port skew (runs 82 and
                 skew bound.                                                                                                                     88)
=====  ========  ==============================================================  ==============================================================  ================================

The second review found sound the chains by leaf, which keep their flops and order under a move, and the metal-only changes, which reconnect no clock pin. It asked that the specification state that the moves come before the spare flops are held and that the late change keeps the frozen tree, and section 8.2 now does.

Review of release 1.4
=====================

The speed grade (specification, section 13) was reviewed before its implementation by one reviewer who had no part in it, working from the requirements, the grade's plan and its derived limits, by reading. The reviewer found sound the port budgets at 833 ps (453 ps inside for west inputs, 363 ps for report outputs, 413 ps for RSSI), the uncertainties, OCV and corners, the cycle targets, the 0.833 ns crossing bound against the qualified crossings, the SRAM paths with the 40 ps lead, IR drop with the scaled SRAM estimates, the SLVT room, and the frozen design's routed DEF as the reference for outline, pins and pin order. The findings are listed below with the fix that section 13 carries.

=====  ========  ==============================================================  ==============================================================  ================================
ID     Severity  Failing case                                                    Fix                                                             Covered by
=====  ========  ==============================================================  ==============================================================  ================================
G1     serious   Raising the grade's planned cells to 184,000 as a ceiling       The grade keeps 100,000, the released design's setting          Size check of the grade's
                 moves the size check's bar from 150,000 to 276,000                                                                              sign-off; synthesized cells in
                 synthesized cells, while about 150,000 cells would already                                                                      the run record (94,055, run 99)
                 fill some 77% of the fixed core                                                                                                 
G2     moderate  Putting every cluster's flop within 20 um of a ``ctrl_clk``     Every cluster keeps its ``clk`` flop, and the two clusters      Floorplan check (spare-mix,
                 register on ``ctrl_clk`` converts the first row of clusters     nearest the front end take one more ``SDFHx1`` on a             spare-clock with the reach of
                 under the north pins, and leaves the front end's ``clk``        ``ctrl_clk`` leaf and the ``ctrl_clk`` chain                    each clock, spare-scan) and its
                 registers 26 to 36 um from a ``clk`` spare flop                                                                                 bad input; scan shift through
                                                                                                                                                 all nine chains
G3     moderate  Skew wherever the skewed leaf's own hold allows it moves the    Each skew step keeps the port registers within 30 ps of the     Own port register check at
                 mean arrival, the reference of every port budget: 10 ps on the  mean at every corner and hold at every port, and no skew is     every corner; sign-off port and
                 lanes' and reduction's leaves moves it about 5 ps, so a port    put between the lane products and the adder trees               hold checks of the grade
                 register 25.8 ps early ends 30.8 ps early and every ``clk``
                 output loses 5 ps of hold at FF
=====  ========  ==============================================================  ==============================================================  ================================

The grade closed without a skew step (run 97), so G3's conditions were met by the untouched tree: the port registers lie 8.6, 6.9 and 5.8 ps from the mean at SS, TT and FF.

Review of release 1.5
=====================

The compact derivative (specification, section 14) was reviewed before its implementation by one reviewer who had no part in it, working from the requirements, the derivative's plan and its limits, by reading. The reviewer found sound the outline (664 rows and 3,320 sites, a 179.28 um core and 10.1% less die area), the limits against the frozen design's, the macro area, the middle band's height and tracks, the pin pitch on every edge, IR drop scaled by power density, the clock reach from the south pin and the spare reach. Hold, port skew, the gate feed rule of rows L2 and L4 and the track method of row E2 were not part of that review. The findings are listed below with the fix that section 14 carries.

=====  ========  ==============================================================  ==============================================================  ================================
ID     Severity  Failing case                                                    Fix                                                             Covered by
=====  ========  ==============================================================  ==============================================================  ================================
D1     serious   With every macro's halo and its own 8 um pin strip, the         Macros whose logic lies between them face each other across     Floorplan record and the
                 stacked macros take 11,436 um2 of the 32,141 um2 core, and      one shared pin channel (the bank columns, the energy column     floorplan check's region
                 the scan-swapped netlist fills about 67% of the rest, over      and the filter state, the DMRS SRAM and the report queue).      densities (CI); global route
                 the 65% of row R12                                              Regions are derived with every flop counted as a scan flop,     with no gcell over capacity
                                                                                 at one density of at most 65%, with no reserve in the           (run 117)
                                                                                 accumulator
D2     minor     The first-estimate widths summed to 180.00 um, 0.72 um over     The derived widths sum to the 179.28 um core, and the scaled    Floorplan record (13.338,
                 the core, and the area-scaled widths were called widths at      widths are called area-scaled, with the density rise stated     51.300, 63.882 and 50.760 um)
                 the same densities                                                                                                              and the floorplan check
D3     minor     Section 8.1 puts every macro flush with the north or south      Section 14.2 allows two macros stacked against each edge,       Floorplan check by level
                 edge, so a check that applied it to every level would fail      with the middle band between the stacks, and the floorplan      (stacking, shared channels, pin
                 the derivative's stacks                                         check takes the macro rules by level                            order) and its bad inputs
=====  ========  ==============================================================  ==============================================================  ================================

Rows L2 and L4 of release 1.3 are taken up in the derivative's own level and stay open in the released levels, whose trees are unchanged. The derivative bounds a gate move on the early side at 8 ps and chooses the SRAM feeds again after the moves, with each SRAM buffer's delay as the tree then shows it (specification, section 14.6). On the derivative's placement the 16 gate moves were all predicted inside the bound, so it rejected none, and the SRAM pins took 19 hold buffers against 30 without the rules (runs 117 and 119).
