# Gorget-L2S bank partition, ECO revision: sign-off configuration
include = "signoff/l2s_bank.limits.toml"
design = "$src/designs/l2s_bank.json"

# Outputs of make eco-bank, the patched sources and the signed-off base layout; -D takes others
[vars]
eco = "build/eco"
src = "build/eco/src"
base = "build/l2s_bank/pnr"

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
synth = "$eco/l2s_bank/synth/synth.v"
def = "$eco/l2s_bank/final.def"
gds = "$eco/l2s_bank/final.gds"

# The patch goes into the signed-off bank: its clock tree, pins and outline stay. Every layer of the
# bank carries signal wires too, so its supply wiring is compared by scripts/supply_compare.py.
[frozen]
start = "$base/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "functional ECO on the signed-off bank: only the changed cones are placed and routed again"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_resized"
max = 400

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
