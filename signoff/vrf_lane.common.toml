# Lane partition: modes, port budgets, power, memories and scan, shared by the release lane and the
# lane of release 1.3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vrf_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vrf_lane/capture.sdc"]

# Port budgets derived from the top's (see the specification, Lane port budgets)
[[timing.port]]
name = "opnd_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "wb_*"
modes = ["func", "capture"]
input_ns = [-0.050, 0.580]

[[timing.port]]
name = "cmd_*"
modes = ["func", "capture"]
input_ns = [-0.050, 0.350]

[[timing.port]]
name = "sts_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "rst_n"
modes = ["func", "capture"]
input_ns = [-0.050, 0.350]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [-0.050, 0.350]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.450]

# Shift mode: the lane's clock is its pair's phase clock (20 ns)
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.050, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "opnd_*"
modes = ["shift"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [-0.050, 0.580]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [-0.050, 0.350]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.050, 0.350]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Power over the steady part of the workload: the chained full-length operations on both pipes over
# which the bench measures pair_cycles, the specification's peak load. Over the whole run, reset, the
# first operations and the drain would dilute it.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the floorplan and global placement"
