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

# Status snapshot gate
[[crossing]]
scheme = "synchroniser"
from = ["u_mem_port.active"]
to = ["u_status_sync.u_active_sync.stage1*"]
reason = "mem_active into a two-flop synchronizer on fabric_clk, which zeroes the register reads while the core is out of service"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]",
  "ahb_haddr[1]",
  "ahb_htrans[0]",
  "ahb_hsize[0]",
  "ahb_hsize[1]",
  "ahb_hsize[2]",
  "ahb_hwdata[1]",
  "ahb_hwdata[2]",
  "ahb_hwdata[3]",
  "ahb_hwdata[4]",
  "ahb_hwdata[5]",
  "ahb_hwdata[6]",
  "ahb_hwdata[7]",
  "ahb_hwdata[8]",
  "ahb_hwdata[9]",
  "ahb_hwdata[10]",
  "ahb_hwdata[11]",
  "ahb_hwdata[12]",
  "ahb_hwdata[13]",
  "ahb_hwdata[14]",
  "ahb_hwdata[15]",
  "ahb_hwdata[16]",
  "ahb_hwdata[17]",
  "ahb_hwdata[18]",
  "ahb_hwdata[19]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[24]",
  "ahb_hwdata[25]",
  "ahb_hwdata[26]",
  "ahb_hwdata[27]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]",
  "up0_req_addr[0]",
  "up0_req_addr[1]",
  "up0_req_addr[2]",
  "up0_req_addr[3]",
  "up0_req_addr[4]",
  "up1_req_addr[0]",
  "up1_req_addr[1]",
  "up1_req_addr[2]",
  "up1_req_addr[3]",
  "up1_req_addr[4]",
  "up2_req_addr[0]",
  "up2_req_addr[1]",
  "up2_req_addr[2]",
  "up2_req_addr[3]",
  "up2_req_addr[4]",
  "up3_req_addr[0]",
  "up3_req_addr[1]",
  "up3_req_addr[2]",
  "up3_req_addr[3]",
  "up3_req_addr[4]"
]
reason = "the interface specification ignores these: byte address bits below the word and the sector, htrans bit 0 (NONSEQ and SEQ are both transfers), hsize (every transfer is taken as 32 bits) and the write data above the one writable bit of CTRL and ERROR"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every AHB-Lite transfer completes with OKAY, as the interface specification states"
