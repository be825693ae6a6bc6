# Top of release 1.3: the top laid out again from the patched sources with the lane of release 1.3
# (record eco2), with the release top's limits and settings. The RTL and the bench are the copies
# that make eco2-src writes. Their constraints add two exceptions for the reset pins' paths to the
# outputs that the repair gates; each mode reads the copy's file, whose sourced files are the
# project's, and then the copy's resets.sdc, which holds the first of them.
include = ["signoff/vrf.limits.toml", "signoff/vrf.common.toml"]
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/vrf/synth.v"
def = "build/eco2/vrf/final.def"
gds = "build/eco2/vrf/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/vrf/func.sdc", "build/eco2/src/constraints/vrf/resets.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/vrf/shift.sdc", "build/eco2/src/constraints/vrf/resets.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco2/src/constraints/vrf/capture.sdc", "build/eco2/src/constraints/vrf/resets.sdc"]

# Hardened lane of release 1.3, whose own run is signoff/vrf_lane_eco2.toml
[[macro]]
name = "vrf_lane"
lef = "build/eco2/vrf_lane/vrf_lane.lef"
gds = "build/eco2/vrf_lane/final.gds"
lib = { slow = "build/eco2/vrf_lane/vrf_lane_SS.lib", typical = "build/eco2/vrf_lane/vrf_lane_TT.lib", fast = "build/eco2/vrf_lane/vrf_lane_FF.lib" }
report = "build/signoff/vrf_lane_eco2/report.json"

# The block's boundary is release 1.2's, which chip integration has.
[frozen]
start = "build/eco1/vrf/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """The sequencer, rename, the AXI slave, the clock unit and the gates of the operand valids \
changed, so the top's flow ran again from synthesis on the same floorplan; its cells, nets and clock \
tree are new, and only its boundary is held to release 1.2's."""
