# Gorget-L2S bank partition: sign-off configuration
include = "signoff/l2s_bank.limits.toml"
design = "designs/l2s_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/l2s_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2s_bank_shift.sdc"]

# Port budgets, which the top's budgets to the bank pins rest on
[[timing.port]]
name = "*"
input_ns = [0.03, 0.5]
output_ns = [0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[files]
synth = "build/l2s_bank/synth/synth.v"
def = "build/l2s_bank/pnr/final.def"
gds = "build/l2s_bank/pnr/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# The bank is tested where it stands, so the top's buffer macros run in its bench too
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties the scan outputs low"
