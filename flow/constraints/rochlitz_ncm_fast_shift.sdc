# ======================================================================
# rochlitz_ncm_fast_shift.sdc  Scan shift mode of the 1.2 GHz grade
# ======================================================================

# Shift as in the released design; only the crossing bound follows the
# grade's core period.
set clk_period      10000
set ctrl_clk_period 10000
set crossing_bound  833
set scan_mode       1

source [file join [file dirname [info script]] rochlitz_ncm_common.sdc]
