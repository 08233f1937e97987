# ======================================================================
# rochlitz_ncm_func.sdc  Functional mode constraints
# ======================================================================

set clk_period      941
set ctrl_clk_period 4000
set crossing_bound  941
set scan_mode       0

source [file join [file dirname [info script]] rochlitz_ncm_common.sdc]
