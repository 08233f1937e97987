# ======================================================================
# rochlitz_ncm_metal.toml  Sign-off configuration of revision 2
# ======================================================================

include = "signoff/rochlitz_ncm.limits.toml"
design = "build/metal/tree/design.json"

# the revision 2 database without its ending, its start (the late
# change's database) and the netlist of the revision 2 RTL; -D layout=PATH
# or -D start=PATH judges others
[vars]
layout = "build/metal/layout/final"
start  = "build/eco/layout/final"
synth  = "build/metal/synth/rochlitz_ncm.v"

# ---------------------------------------------------------------- files
[files]
synth = "$synth"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/rochlitz_ncm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rochlitz_ncm_shift.sdc"]

# ---------------------------------------------------------------- macros
# the platform's register-file models have the wrong ports, and its
# fakeram models OR each write into the old word
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

# ---------------------------------------------------------------- scan
# The stitched chains start and end at the scan ports in func too, where
# check_setup needs a budget on them; half the period of each chain's
# clock tightens the limits, whose entry for all ports gives none.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in the clock tree stage"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["re_tag[0]", "re_tag[1]", "reg_addr[0]", "reg_addr[1]"]
reason = "reserved tag bits and the byte-address bits below a word are ignored by the interface"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
reason = "reset pins are asynchronous and enter a two-flop synchronizer per domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.forward_req", "u_regs.core_ack"]
reason = "four-phase request into clk and acknowledge into ctrl_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.pin_we", "u_regs.pin_addr", "u_regs.pin_wdata"]
reason = "held stable by the controller while the request is high, captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "held by the core while its acknowledge is high, captured under the synchronized acknowledge"

# ---------------------------------------------------------------- frozen layout
# A metal-only change: the same cells in the same places, fill included,
# and the supply layers above the signal layers as they were.
[frozen]
start  = "$start.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision 2 reconnects spare cells of the late change's layout and reroutes only the nets it touches"

# ---------------------------------------------------------------- size of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
