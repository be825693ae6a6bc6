# Lane partition: implementation settings beside the specification's limits
include = ["signoff/vrf_lane.limits.toml", "signoff/vrf_lane.common.toml"]
design = "designs/vrf_lane.json"

[files]
synth = "build/vrf_lane/synth.v"
def = "build/vrf_lane/final.def"
gds = "build/vrf_lane/final.gds"

# The lane alone on its own ports, for what the top cannot reach: status fields with their valid
# bit low, and reads and writebacks that meet a group still in a writeback buffer
[[extra_bench]]
top = "vrf_lane_tb"
files = ["tb/vrf_lane_tb.sv"]
plusargs = ["+test=lane"]
