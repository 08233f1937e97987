# ======================================================================
# bad_constraint.sdc  Constraints that match nothing
# ======================================================================

# Read after the functional constraints, each line names an object that
# does not exist, which the placement check must reject.
set_input_delay 100 -clock clk [get_ports re_missing]
set_false_path -to [get_pins u_missing/D]
