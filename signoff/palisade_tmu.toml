include = "signoff/palisade_tmu.limits.toml"
design = "designs/palisade_tmu.json"

# The flat top holds about 420,000 cells with its partitions, so every tool gets
# three times the default time.
patience = 3

[files]
synth = "build/palisade_tmu/synth/palisade_tmu.v"
def = "build/palisade_tmu/final/palisade_tmu.def"
gds = "build/palisade_tmu/final/palisade_tmu.gds"

# PORTS OUTSIDE THE LOCKED MODES
# While shifting, the stream and APB ports keep their functional budgets.
[[timing.port]]
name = "me_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.255]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_pct = [0, 45]

# Outside shift the scan ends take a tenth of the period.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0, 10]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0, 10]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMS
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

# PARTITIONS
[[macro]]
name = "tmu_tile"
lef = "build/tmu_tile/views/tmu_tile.lef"
gds = "build/tmu_tile/final/tmu_tile.gds"
lib = { slow = "build/tmu_tile/views/tmu_tile_slow.lib", typical = "build/tmu_tile/views/tmu_tile_typical.lib", fast = "build/tmu_tile/views/tmu_tile_fast.lib" }

[[macro]]
name = "tmu_norm"
lef = "build/tmu_norm/views/tmu_norm.lef"
gds = "build/tmu_norm/final/tmu_norm.gds"
lib = { slow = "build/tmu_norm/views/tmu_norm_slow.lib", typical = "build/tmu_norm/views/tmu_norm_typical.lib", fast = "build/tmu_norm/views/tmu_norm_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/palisade_tmu.sdc"]
vars = { TMU_MODE = "func" }

[[mode]]
name = "bist"
sdc = ["constraints/palisade_tmu.sdc"]
vars = { TMU_MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["constraints/palisade_tmu.sdc"]
vars = { TMU_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

# CROSSINGS
# In shift mode test_mode bypasses both reset synchronizers, and the tester
# drives the resets in step with its clocks.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode routes each reset pin around its synchronizer for scan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "outside pins, asserted asynchronously; each clears its two-flop tmu_reset_sync in u_rst"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*"]
reason = "APB request level into clk through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*", "u_regs.main_reset*", "u_regs.irq_level*"]
reason = "acknowledge, main-reset state and interrupt level into pclk through the tmu_sync stages in u_apb"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write*", "u_apb.address*", "u_apb.wdata*", "u_apb.strobe*"]
reason = "request fields held while the request is high; u_regs takes them once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata*", "u_regs.ack_err*"]
reason = "response held while the acknowledge is high; u_apb takes it once the synchronized acknowledge rises"
