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

# STRUCTURE
# Bit 43 of a configuration packet belongs to no packet's fields
# (interface, section Packets), so the decoder never reads it.
[[allow]]
what = "unread_input"
names = ["cfg_packet[43]"]
reason = "no packet names bit 43 of cfg_packet, so the decoder never reads it"

# CROSSINGS
# The central partition ties fill_req_id[1] low (two L1 banks of up to four;
# interface, section Ports), so its view gives the pin no arc from the
# clock and the top's fill-request link register sees a pin with no timing.
[[crossing]]
scheme = "static"
from = ["u_central.fill_req_id[1]"]
to = ["u_fill_request_link.out_data"]
reason = "a constant: the central partition ties fill_req_id[1] low, since two L1 banks need one bit of the two-bit bank number"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
