# Gorget-L2S bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000 of one bank

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5                  # the bank's share of 3% per rail; the top takes 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "die_area_um2"            # outline at 46% utilization, frozen at RTL freeze: 253.692 x 170.37 um
max = 43222
