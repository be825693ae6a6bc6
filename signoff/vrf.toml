# Top level: implementation settings beside the specification's limits
include = ["signoff/vrf.limits.toml", "signoff/vrf.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/vrf/synth.v"
def = "build/vrf/final.def"
gds = "build/vrf/final.gds"
