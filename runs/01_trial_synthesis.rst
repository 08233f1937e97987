====================================
Run 01: trial synthesis at LANES = 8
====================================

The first synthesis of the whole RTL at LANES = 8 counted 97,810 cells before scan, 17,507 of them registers, with 13,559 um2 of cell area. The plan had estimated 53,500 cells against the hand-off sheet's 50,000, so the count is nearly twice the estimate. The cells per unit, from the synthesis report, are listed below.

==================  ======  =========  ===========
Unit                Cells   Estimate   Registers
==================  ======  =========  ===========
``u_reduce``        36,161  10,000     5,788
``u_lane`` (x 8)    32,373  16,000     2,712
``u_sched``         8,974   4,500      2,355
``u_capture``       5,221   5,500      2,700
``u_filter``        4,802   4,000      834
``u_energy``        4,522   3,000      1,189
``u_seqgen``        3,144   3,500      1,282
``u_report``        1,018   4,000      358
``u_regs``          927     2,500      283
==================  ======  =========  ===========

The reduction carries most of the difference. Up to three bins complete in one group, so each of the four values of a bin (I and Q of two antennas) needs three scalers and three squarers to finish the estimates inside the 12-cycle tail of the loop. It also holds 2,048 flops of channel estimates, which the lanes read in the next pass, and 1,600 flops of partial sums. The lanes each hold four 16 x 16 squares and the complex subtract and correlate.

LANES stays at 8, since section 7 of the plan and section 1.3 of the specification show that it is the only value that meets both the 800-cycle capture and the eight single-port banks. The function was neither padded nor cut. The planned size is corrected to about 92,000 cells (run 03) and is recorded here as the size that the outline is derived from. The sign-off limit of 100,000 planned cells allows 150,000 synthesized logic cells, so the size check passes (run 03: 91,500).

The synthesis slack (-342 ps on the capture's RSSI squares) is by ideal clocks and fan-out wire load, before any repair, and was not acted on. Placement with repair met the clock (run 02).
