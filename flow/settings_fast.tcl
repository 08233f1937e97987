# ======================================================================
# settings_fast.tcl  Settings of the 1.2 GHz speed grade
# ======================================================================

# ---------------------------------------------------------------- spare cells
# Every cluster keeps its flop on clk, and two clusters near the register
# port front end take a ctrl_clk flop as well.
set spare_flop_clock     clk
set spare_ctrl_flops     2

# ---------------------------------------------------------------- placement
set place_setup_repair   1

# ---------------------------------------------------------------- timing repair
# Sign-off found 169 scan enable pins at 378.5 ps at SS (run 140), which
# the flow's timer cannot see while scan_en is held by case analysis.
set scan_enable_slew_repair 1
