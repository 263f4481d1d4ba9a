include = "signoff/hqs_slice.limits.toml"
design = "designs/hqs_slice.json"

# The layout to judge: the final one, or an earlier checkpoint by -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/hqs_slice/1_synth.v"
def = "build/hqs_slice/$layout.def"
gds = "build/hqs_slice/$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hqs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqs_slice.shift.sdc"]

# Port budgets
# A crossing between partitions leaves 1,215 ps after uncertainty, of which each partition keeps 340 ps.
[[timing.port]]
name = ["enq_*", "dec_*", "acct_*", "hold_*", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "scan_in[2]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In the shift mode every port gets 40% of the 10 ns period on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAMs
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# SRAMs of the other partitions, which the testbench simulates too
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.capture"]
modes = ["func"]
reason = "the core reset pin, through the partition's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.capture"]
modes = ["func"]
reason = "the ring reset pin, through the partition's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.sync_out", "u_ring_reset_sync.u_sync.sync_out"]
reason = "the ring node sees the other domain's synchronized reset through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge toggles of the ring node, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_address", "u_ring_node.held_data"]
to = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_data"]
reason = "held by the ring side while an access is pending, and copied by the core once the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_error", "u_ring_node.core_data"]
to = ["u_ring_node.result_state", "u_ring_node.result_data"]
reason = "held by the core side until it flips the acknowledge, and taken by the ring side once the synchronized acknowledge equals its request"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low and leaves scan_in open"
