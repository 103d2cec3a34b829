include = "signoff/ccu_central.limits.toml"
design = "designs/ccu_central.json"

[files]
synth = "build/flow/ccu_central/synth.v"
odb = "build/flow/ccu_central/final.odb"
gds = "build/flow/ccu_central/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccu_central_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_central_shift.sdc"]

# PORT BUDGETS
# The top's link flops sit next to these pins. The scan ports take the quadrant's scheduler budgets.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# The top's bench also builds the quadrants, so their memories need models here.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 8 chains after floorplan, and the clock gates' test pins join scan_enable then"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# STRUCTURE
# The fill request's id is two bits wide, for up to four L1 banks
# (interface, section Ports); with L1_BANKS = 2 its high bit stays 0.
[[allow]]
what = "constant_output"
names = ["fill_req_id[1]"]
reason = "fill_req_id carries up to four bank numbers; with two L1 banks bit 1 is always 0"
