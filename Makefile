# Talkeetna-VRF build
#
# make             every level to GDS, and the hand-off views of every release (build/handoff, build/eco1/handoff,
#                  build/eco2/handoff)
# make model       protocol models (outside CI)
# make bench       testbench runs on the RTL
# make lane-place  lane through detailed placement
# make top-place   top through detailed placement
# make ci          what CI runs
# make signoff     every level to GDS, the sign-off runs and the own checks (scripts/signoff.sh)

BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all ci signoff
all: handoff eco-views eco2-views

include tools/common.mk
include model/model.mk
include tb/bench.mk
include flow/lane.mk
include flow/top.mk
include flow/handoff.mk
include tools/eco.mk
include flow/eco.mk
include flow/eco2.mk
include scripts/eco_bench.mk
include scripts/eco2_bench.mk
include scripts/checks.mk
include scripts/scan_sim.mk
include scripts/eco_checks.mk
include scripts/own_checks.mk
