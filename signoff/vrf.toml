# Top level: implementation settings beside the specification's limits
include = ["signoff/vrf.limits.toml", "signoff/vrf.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/vrf/synth.v"
def = "build/vrf/final.def"
gds = "build/vrf/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vrf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vrf/capture.sdc"]

# Hardened lane
[[macro]]
name = "vrf_lane"
lef = "build/vrf_lane/vrf_lane.lef"
gds = "build/vrf_lane/final.gds"
lib = { slow = "build/vrf_lane/vrf_lane_SS.lib", typical = "build/vrf_lane/vrf_lane_TT.lib", fast = "build/vrf_lane/vrf_lane_FF.lib" }
