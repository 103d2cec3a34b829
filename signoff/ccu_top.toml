include = "signoff/ccu_top.limits.toml"
design = "designs/ccu_top.json"
patience = 3

[files]
synth = "build/flow/ccu_top/synth.v"
odb = "build/flow/ccu_top/final.odb"
gds = "build/flow/ccu_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_top_shift.sdc"]

# PORT BUDGETS
# Shift mode keeps the functional budgets in absolute terms.
[[timing.port]]
name = ["q*_req_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["q*_opnd_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# The reset travels with the configuration port on the west edge.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# HARDENED PARTITIONS
[[macro]]
name = "ccu_quadrant"
lef = "build/flow/ccu_quadrant/ccu_quadrant.lef"
gds = "build/flow/ccu_quadrant/final.gds"
lib = { slow = "build/flow/ccu_quadrant/ccu_quadrant_ss.lib", typical = "build/flow/ccu_quadrant/ccu_quadrant_tt.lib", fast = "build/flow/ccu_quadrant/ccu_quadrant_ff.lib" }

[[macro]]
name = "ccu_central"
lef = "build/flow/ccu_central/ccu_central.lef"
gds = "build/flow/ccu_central/final.gds"
lib = { slow = "build/flow/ccu_central/ccu_central_ss.lib", typical = "build/flow/ccu_central/ccu_central_tt.lib", fast = "build/flow/ccu_central/ccu_central_ff.lib" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the partitions' chains pass through the top's port buffers, and the top's own 4 chains are stitched after floorplan"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
