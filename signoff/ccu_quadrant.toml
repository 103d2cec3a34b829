include = "signoff/ccu_quadrant.limits.toml"
design = "designs/ccu_quadrant.json"

[files]
synth = "build/flow/ccu_quadrant/synth.v"
odb = "build/flow/ccu_quadrant/final.odb"
gds = "build/flow/ccu_quadrant/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccu_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_quadrant_shift.sdc"]

# PORT BUDGETS
# The top's link flops and port buffers sit next to these pins.
[[timing.port]]
name = ["req_*"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["opnd_*"]
output_ns = [0.0, 0.500]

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
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# The top's bench also builds the central partition, so its memories need models here.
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
reason = "scan flops are swapped in and stitched into 8 chains after floorplan, and the clock gates' test pins join scan_enable then"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# STRUCTURE
# A constant load reads whole 32-bit words: each lane's word is offset[4:2]
# of its line (specification, section The quadrant pipeline, cycle 5), so
# offset[1:0] of every lane is not read.
[[allow]]
what = "unread_input"
names = ["req_offset[0]", "req_offset[1]", "req_offset[16]", "req_offset[17]", "req_offset[32]", "req_offset[33]", "req_offset[48]", "req_offset[49]", "req_offset[64]", "req_offset[65]", "req_offset[80]", "req_offset[81]", "req_offset[96]", "req_offset[97]", "req_offset[112]", "req_offset[113]", "req_offset[128]", "req_offset[129]", "req_offset[144]", "req_offset[145]", "req_offset[160]", "req_offset[161]", "req_offset[176]", "req_offset[177]", "req_offset[192]", "req_offset[193]", "req_offset[208]", "req_offset[209]", "req_offset[224]", "req_offset[225]", "req_offset[240]", "req_offset[241]", "req_offset[256]", "req_offset[257]", "req_offset[272]", "req_offset[273]", "req_offset[288]", "req_offset[289]", "req_offset[304]", "req_offset[305]", "req_offset[320]", "req_offset[321]", "req_offset[336]", "req_offset[337]", "req_offset[352]", "req_offset[353]", "req_offset[368]", "req_offset[369]", "req_offset[384]", "req_offset[385]", "req_offset[400]", "req_offset[401]", "req_offset[416]", "req_offset[417]", "req_offset[432]", "req_offset[433]", "req_offset[448]", "req_offset[449]", "req_offset[464]", "req_offset[465]", "req_offset[480]", "req_offset[481]", "req_offset[496]", "req_offset[497]"]
reason = "byte offset bits 1:0 of each lane: constant loads read whole words"
