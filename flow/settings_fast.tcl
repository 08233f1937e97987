# ======================================================================
# settings_fast.tcl  Settings of the 1.2 GHz speed grade
# ======================================================================

# ---------------------------------------------------------------- spare cells
# Every cluster keeps its flop on clk, and the two clusters nearest the
# register port front end take a ctrl_clk flop as well.
set spare_flop_clock     clk
set spare_ctrl_flops     2

# ---------------------------------------------------------------- placement
set place_setup_repair   1
