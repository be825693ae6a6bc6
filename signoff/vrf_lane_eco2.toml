# Lane of release 1.3: the lane laid out again from the patched sources (record eco2), with the
# release lane's limits, modes and settings. The RTL and the benches are the copies that make
# eco2-src writes.
include = ["signoff/vrf_lane.limits.toml", "signoff/vrf_lane.common.toml"]
design = "build/eco2/designs/vrf_lane.json"

[files]
synth = "build/eco2/vrf_lane/synth.v"
def = "build/eco2/vrf_lane/final.def"
gds = "build/eco2/vrf_lane/final.gds"

# The top's routed database is kept, so the new lane must fit the release lane's place in it.
[frozen]
start = "build/vrf_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """The lane's writeback buffers changed, so its flow ran again from synthesis on the same \
floorplan; its cells, nets and clock tree are new, and only its boundary is held to the release lane's."""

# The lane alone on its own ports, for what the top cannot reach: status fields with their valid
# bit low, and reads and writebacks that meet a group still in a writeback buffer
[[extra_bench]]
top = "vrf_lane_tb"
files = ["build/eco2/src/tb/vrf_lane_tb.sv"]
plusargs = ["+test=lane"]
