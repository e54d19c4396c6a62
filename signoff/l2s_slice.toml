# Gorget-L2S slice top: sign-off configuration
include = "signoff/l2s_slice.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/l2s_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2s_slice_shift.sdc"]

# Port budgets in the other mode, the same as the specification's in its own
[[timing.port]]
name = "up*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[files]
synth = "build/l2s_slice/synth/synth.v"
def = "build/l2s_slice/pnr/final.def"
gds = "build/l2s_slice/pnr/final.gds"

# The routed bank's abstract, layout and a timing view for each corner
[[macro]]
name = "l2s_bank"
lef = "build/l2s_bank/pnr/views/l2s_bank.lef"
gds = "build/l2s_bank/pnr/final.gds"
lib = { slow = "build/l2s_bank/pnr/views/l2s_bank_ss.lib", typical = "build/l2s_bank/pnr/views/l2s_bank_tt.lib", fast = "build/l2s_bank/pnr/views/l2s_bank_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties the top's scan outputs low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through l2s_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets released while it shifts, so no reset edge crosses in this mode"

# Status path handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.request", "u_regs.count_enable"]
to = ["u_status_sync.u_request_sync.stage1*", "u_status_sync.u_enable_sync.stage1*"]
reason = "fabric-side request and count enable into two-flop synchronizers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.acknowledge"]
to = ["u_status_sync.u_acknowledge_sync.stage1*"]
reason = "core-side acknowledge into a two-flop synchronizer on fabric_clk"

# Status path data
[[crossing]]
scheme = "qualified"
from = ["u_status_sync.clear_mask*"]
reason = "the clear mask is held from the request's rise until the acknowledge returns, and the core reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.holding*"]
reason = "the holding register is loaded before the acknowledge rises and the fabric copies it only behind the synchronized acknowledge"
