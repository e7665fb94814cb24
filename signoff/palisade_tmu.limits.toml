kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

# MAIN CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# APB CLOCK
[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# WEST EDGE
[[timing.port]]
name = "me_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.255]

# EAST EDGE
[[timing.port]]
name = "dma_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.340]

# SOUTH EDGE
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_pct = [0, 45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 45]

# THROUGHPUT AND TEST TIME
[[goal]]
figure = "bench_plane_cycles"
max = 4096

[[goal]]
figure = "bench_bist_cycles"
max = 19999

# OUTLINE
# Fixed at RTL freeze: 543.888 x 339.930 um, a 1.6:1 rectangle.
[[goal]]
figure = "die_area_um2"
max = 184884
