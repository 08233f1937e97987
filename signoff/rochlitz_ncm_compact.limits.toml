# Rochlitz-NCM compact derivative sign-off limits: the specification's targets in a 183.60 um square outline

kind = "block"
kit = "asap7"

# planned size is 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.941

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- ports
# west RE stream
[[timing.port]]
name = "re_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# east report stream
[[timing.port]]
name = "rpt_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# east RSSI to the AGC
[[timing.port]]
name = "rssi_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# north register port, on ctrl_clk
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# south scan ports, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan enable
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ---------------------------------------------------------------- SRAM power
# estimates for IR analysis, since no characterized power exists
[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 2.5
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0
fakeram_32x46 = 1.0

# ---------------------------------------------------------------- goals
# a 16-cell capture finishes in under 800 cycles (sustained workload)
[[goal]]
figure = "bench_capture_cycles"
max = 799

# first residual read of one cell to the next cell's: 34 reads plus 12
[[goal]]
figure = "bench_max_loop_cycles"
max = 46

# last accepted RE of a symbol to rssi_valid on the east edge
[[goal]]
figure = "bench_max_rssi_latency"
max = 7

# the derivative's square slot: die 183.60 x 183.60 um, core 179.28 x 179.28 um at 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33708
max = 33709

[[goal]]
figure = "die_width_um"
min = 183.59
max = 183.61

[[goal]]
figure = "die_height_um"
min = 183.59
max = 183.61
