# ======================================================================
# rochlitz_ncm_common.sdc  Clocks, derates and port budgets of both modes
# ======================================================================

# Times in ps, loads in fF. The mode file sets clk_period,
# ctrl_clk_period, crossing_bound and scan_mode before it sources this
# file.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ctrl_clk -period $ctrl_clk_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ctrl_clk}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable selects the mode: 0 holds the scan muxes and clock gates in
# functional operation, 1 shifts the chains.
set_case_analysis $scan_mode [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# The block's timing models are written without the drivers, since a
# driver's delay would be counted into every arc of the model.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a single typical view, so they take 10% instead.
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# west RE stream
set re_in  [get_ports {re_valid re_data[*] re_tag[*]}]
set re_out [get_ports re_ready]
set_input_delay  {*}$clk_outside -max 380 $re_in
set_input_delay  {*}$clk_outside -min 0   $re_in
set_output_delay {*}$clk_outside -max 380 $re_out
set_output_delay {*}$clk_outside -min 0   $re_out

# east report stream
set rpt_in  [get_ports rpt_ready]
set rpt_out [get_ports {rpt_valid rpt_data[*]}]
set_input_delay  {*}$clk_outside -max 470 $rpt_in
set_input_delay  {*}$clk_outside -min 0   $rpt_in
set_output_delay {*}$clk_outside -max 470 $rpt_out
set_output_delay {*}$clk_outside -min 0   $rpt_out

# east RSSI stream
set rssi_out [get_ports {rssi_valid rssi_data[*]}]
set_output_delay {*}$clk_outside -max 420 $rssi_out
set_output_delay {*}$clk_outside -min 0   $rssi_out

# north register port
set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$ctrl_outside -max 2000 $reg_in
set_input_delay  {*}$ctrl_outside -min 0    $reg_in
set_output_delay {*}$ctrl_outside -max 2000 $reg_out
set_output_delay {*}$ctrl_outside -min 0    $reg_out

# south scan ports, at half the period of each chain's clock
# Chains 0 to 7 shift on clk and chain 8 on ctrl_clk. The budgets hold in
# both modes, because the stitched chains are timed in func as well.
set scan_clk_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_ctrl_in  [get_ports scan_in[8]]
set scan_ctrl_out [get_ports scan_out[8]]
set scan_clk_budget  [expr {$clk_period / 2.0}]
set scan_ctrl_budget [expr {$ctrl_clk_period / 2.0}]
set_input_delay  {*}$clk_outside  -max $scan_clk_budget  $scan_clk_in
set_input_delay  {*}$clk_outside  -min 0                 $scan_clk_in
set_output_delay {*}$clk_outside  -max $scan_clk_budget  $scan_clk_out
set_output_delay {*}$clk_outside  -min 0                 $scan_clk_out
set_input_delay  {*}$ctrl_outside -max $scan_ctrl_budget $scan_ctrl_in
set_input_delay  {*}$ctrl_outside -min 0                 $scan_ctrl_in
set_output_delay {*}$ctrl_outside -max $scan_ctrl_budget $scan_ctrl_out
set_output_delay {*}$ctrl_outside -min 0                 $scan_ctrl_out

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# clk and ctrl_clk are asynchronous. Every path between them passes a
# two-flop synchronizer or is data held stable under a synchronized
# request or acknowledge, so it is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------

# rst_n and ctrl_rst_n are asynchronous at the pins and enter two-flop
# synchronizers, so they get a bound of one core period, not a budget.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]

# An asynchronous input has no hold relation to the capturing clock.
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
