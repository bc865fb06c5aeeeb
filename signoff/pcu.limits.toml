kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 2.5

[timing]
max_delay_ns = 0.8889               # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "pos_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "force_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "pair_tests_per_lane"
value = "bench_pair_tests_per_cycle / bench_lanes"
min = 0.75

[[goal]]
figure = "bench_survivor_pct"              # a quarter of tested pairs survive the low-precision check
min = 25.0
max = 26.0

[[goal]]
figure = "die_area_um2"                    # outline fixed at RTL freeze: 338.85 x 67.77 um, 5:1, from 54% utilization
min = 22950
max = 22970
