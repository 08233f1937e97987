# ======================================================================
# rochlitz_ncm_shift.sdc  Scan shift mode constraints
# ======================================================================

set clk_period      10000
set ctrl_clk_period 10000
set crossing_bound  941
set scan_mode       1

source [file join [file dirname [info script]] rochlitz_ncm_common.sdc]
