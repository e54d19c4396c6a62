# Gorget-L2S slice top: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                      # twice the planned 19,000 of the top's own logic

[timing]
max_delay_ns = 1.176               # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "up*"
modes = ["func"]
input_ns = [0.0, 0.640]            # far side of the GPU crossbar
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.470]            # adjacent home agent
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.5                  # the top's share of 3% per rail; each bank takes 0.5%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_sectors_per_cycle" # FIGURE sectors_per_cycle, four banks together, sustained workload
min = 4.0

[[goal]]
figure = "bench_read_hit_cycles"   # FIGURE read_hit_cycles, worst uncontended read hit, port to port
max = 10

[[goal]]
figure = "die_area_um2"            # outline frozen at RTL freeze: 516.348 x 504.36 um, 4.64 um channels
max = 260426

[[timing.port]]
name = "*"                         # clocks and resets: the driver and load alone
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
