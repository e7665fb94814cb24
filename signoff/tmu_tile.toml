include = "signoff/tmu_tile.limits.toml"
design = "designs/tmu_tile.json"

[files]
synth = "build/tmu_tile/synth/tmu_tile.v"
def = "build/tmu_tile/final/tmu_tile.def"
gds = "build/tmu_tile/final/tmu_tile.gds"

# PORT BUDGETS
# Every functional port is registered inside; the budgets are derived in the plan
# (Partition port budgets).
[[timing.port]]
name = "bc_in_data*"
input_ns = [0.020, 0.650]

[[timing.port]]
name = "ld_in_data*"
input_ns = [0.020, 0.600]

[[timing.port]]
name = "bc_in_*"
input_ns = [0.0, 0.560]

[[timing.port]]
name = "ld_in_*"
input_ns = [0.0, 0.560]

[[timing.port]]
name = "bc_out_*"
output_ns = [0.0, 0.280]

[[timing.port]]
name = "ld_out_*"
output_ns = [0.0, 0.280]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.420]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.560]

[[timing.port]]
name = "tile_id*"
input_ns = [0.0, 0.560]

[[timing.port]]
name = "fwd_en"
input_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 55]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 55]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0, 61]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0, 72]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# TEST PORTS
# The tile has no asynchronous reset to bypass, so test_mode has no load. The port
# stays so that both partitions present the same test interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no asynchronous reset in the tile for test_mode to bypass"

# SRAMS
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmu_tile.sdc"]
vars = { TMU_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/tmu_tile.sdc"]
vars = { TMU_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/tmu_tile.sdc"]
vars = { TMU_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
