# Equivalence of the lane's latest netlist with its RTL

# The newest netlist of the lane: synthesis writes synth.v, each layout stage its DEF, and the last one final.v.
LANE_EQ_NETLIST ?= $(shell ls -t $(BUILD)/vrf_lane/synth.v $(BUILD)/vrf_lane/[0-9][0-9]_*.def $(BUILD)/vrf_lane/final.v 2>/dev/null | head -1)

.PHONY: lane-eq
lane-eq:
	tools/eq/run.sh vrf_lane "$(LANE_EQ_NETLIST)" $(BUILD)/vrf_lane $(BUILD)/vrf_lane/eq

# The top, from its synthesized or routed netlist. Its lane macros are black boxes.
TOP_EQ_NETLIST ?= $(shell ls -t $(BUILD)/vrf/synth.v $(BUILD)/vrf/final.v 2>/dev/null | head -1)
TOP_EQ_DIR ?= $(BUILD)/vrf/eq

.PHONY: top-eq
top-eq:
	tools/eq/run.sh vrf "$(TOP_EQ_NETLIST)" $(BUILD)/vrf $(TOP_EQ_DIR)
