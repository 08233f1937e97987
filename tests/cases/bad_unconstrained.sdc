# ======================================================================
# bad_unconstrained.sdc  Clocks without port budgets
# ======================================================================

# Read alone, these leave every port and the reset synchronizers without a
# delay or bound, which the placement check must reject.
create_clock -name clk      -period 941  [get_ports clk]
create_clock -name ctrl_clk -period 4000 [get_ports ctrl_clk]
set_case_analysis 0 [get_ports scan_en]
