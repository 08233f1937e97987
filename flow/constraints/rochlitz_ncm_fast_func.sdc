# ======================================================================
# rochlitz_ncm_fast_func.sdc  Functional mode of the 1.2 GHz grade
# ======================================================================

# The port budgets stay in ps, since the neighbours' delays do not shrink
# with this block's clock.
set clk_period      833
set ctrl_clk_period 4000
set crossing_bound  833
set scan_mode       0

source [file join [file dirname [info script]] rochlitz_ncm_common.sdc]
