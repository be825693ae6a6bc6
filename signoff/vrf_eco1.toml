# ECO 1: at-speed capture in the AXI domain, on the routed release top
#
# The same limits, modes and settings as the release top. The RTL and the bench
# are the patched copies that make eco-src writes, and the layout is the ECO's
# final database, judged against the release top's.
include = ["signoff/vrf.limits.toml", "signoff/vrf.common.toml"]
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/vrf/final.def"
gds = "build/eco1/vrf/final.gds"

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

[frozen]
start = "build/vrf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The old gates of the changed cones that nothing reads any more were swept: three inverters, \
the old enable and next-state gates of the pulse counter, the old next-state inverter of axi_phase_q, and \
three repair buffers that fed only those gates. The counter's third flop, u_clock_unit.pulse_count[2], is a \
new sink on the free clock's leaf net beside the counter's other two flops. flow/eco/01_patch.tcl lists \
them in build/eco1/reports/01_patch/cells.txt. The fillers removed under the new cells and put back around \
them need no entry, because this check leaves fill aside."""
except = [
  "_23082_", "_23083_", "_23084_", "_33832_",
  "_33833_", "_33834_", "_33835_", "_38710_",
  "load_slew9957", "load_slew9958", "load_slew9959",
  "u_clock_unit.pulse_count\\[2\\]$_SDFFE_PP0P_",
]

# The ECO's own targets (record eco1): the cones that synthesis gives the
# change and nothing else added, no cell of the release top moved or resized,
# and no net rerouted but the patch stage's 27 changed nets and the 7 nets of
# the swept gates, which are gone.
[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34
