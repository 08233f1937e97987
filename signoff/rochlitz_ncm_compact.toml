# ======================================================================
# rochlitz_ncm_compact.toml  Sign-off configuration of the compact derivative
# ======================================================================

include = "signoff/rochlitz_ncm_compact.limits.toml"
design = "build/metal/tree/design.json"

# the derivative's database without its ending and the netlist of
# revision 2's RTL at 941 ps; -D layout=PATH judges another
[vars]
layout = "build/compact/layout/final"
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
