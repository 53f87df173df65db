# Suhail-FSP, the flat block fsp: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.4              # 3% of each rail at 1.25 times peak power, checked at peak power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 3.5, fakeregfile_128x64 = 2.5, fakeram7_64x28 = 0.8 }

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs, one core period

# Clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.01, 0.03]

# Mask port, west edge

[[timing.port]]
name = "mask_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.815]

# Polygon stream, east edge

[[timing.port]]
name = "poly_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# APB and test pins, south edge

[[timing.port]]
name = "apb_p*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "bist"]
output_pct = [0, 40]

# Drivers and loads, every port

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained rate of the workload run

[[goal]]
figure = "bench_sustained_rate_pct"
min = 99.5
