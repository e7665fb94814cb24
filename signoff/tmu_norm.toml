include = "signoff/tmu_norm.limits.toml"
design = "designs/tmu_norm.json"

[files]
synth = "build/tmu_norm/synth/tmu_norm.v"
def = "build/tmu_norm/final/tmu_norm.def"
gds = "build/tmu_norm/final/tmu_norm.gds"

# PORT BUDGETS
# Every functional port is registered inside; the budgets are derived in the plan
# (Partition port budgets).
[[timing.port]]
name = "raw_*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "gate_*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.440]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# UNREAD INPUTS
# EPSILON only takes positive normal numbers, so its sign bit is always 0. The
# partition has no asynchronous reset for test_mode to bypass; the port keeps both
# partitions' test interfaces alike.
[[allow]]
what = "unread_input"
names = ["cfg_epsilon[31]", "test_mode"]
reason = "EPSILON's sign is always 0 (the register refuses negative values); no asynchronous reset in norm for test_mode"

# MOVED REGISTERS
# Synthesis moves the output stage's registers by a cycle (token_valid[21] stands
# for job_end[1]), so the register-by-register comparison cannot pair them. The
# equivalence job proves the final netlist sequentially equal to the RTL, with
# registers free.
[[retimed]]
registers = ["word_q*", "token_valid*", "job_end*", "low_half_q*", "low_nan_q", "out_data*", "out_valid", "out_nan", "out_last"]
reason = "output stage registers moved by synthesis; proved by the equivalence job with registers free"

# SRAMS
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmu_norm.sdc"]
vars = { TMU_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/tmu_norm.sdc"]
vars = { TMU_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/tmu_norm.sdc"]
vars = { TMU_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
