# Project checks of targets that sign-off does not measure
#
# make x-check   four-state run: no control output unknown after reset
# make vt-check  SLVT share of cells and hold-buffer share of cell area, each level and the block
# make scan-map  phase-to-lane scan map from the stitched lane and top, in build/handoff
# make shift-ir  static drop in the worst shift period, lane and top, each against its share and the sum against 3%
# make cell-counts  placed cells of the routed lane, top and block by the flow step that made them

OWN_CHECKS = $(BUILD)/checks

.PHONY: x-check vt-check scan-map

# The routed lane, and the top's latest stage from scan stitching on
OWN_LANE_DEF ?= $(BUILD)/vrf_lane/final.def
OWN_LANE_LEF ?= $(BUILD)/vrf_lane/vrf_lane.lef
OWN_TOP_DEF ?= $(firstword $(wildcard $(BUILD)/vrf/final.def) \
  $(lastword $(sort $(wildcard $(BUILD)/vrf/0[5-9]_*.def $(BUILD)/vrf/[1-9][0-9]_*.def))))
OWN_DEFS = LANE_DEF=$(OWN_LANE_DEF) TOP_DEF=$(OWN_TOP_DEF) LANE_LEF=$(OWN_LANE_LEF)

# Each check first runs on its bad input from tests/cases, which it must
# refuse for the expected reason, and then on the design.

# Placed cells by the step that made them, a report with no limit. It reads the
# routed DEFs only, and a lane with a cell that no flow step names must fail.
CELL_COUNTS_DEFS = LANE_DEF=$(BUILD)/vrf_lane/final.def TOP_DEF=$(BUILD)/vrf/final.def LANE_LEF=$(OWN_LANE_LEF)

.PHONY: cell-counts
cell-counts:
	@mkdir -p $(OWN_CHECKS)
	@rm -f $(OWN_CHECKS)/cell_counts.txt
	@bash tests/cases/cell_counts_unknown_cell.sh $(BUILD)/vrf_lane/final.def $(BUILD)/vrf/final.def "$(OWN_LANE_LEF)" \
	  $(OWN_CHECKS)/cell_counts_unknown
	@status=0; $(CELL_COUNTS_DEFS) openroad -no_splash -exit scripts/cell_counts.tcl > $(OWN_CHECKS)/cell_counts.log 2>&1 || status=$$?; \
	grep -v '^\[INFO' $(OWN_CHECKS)/cell_counts.log; \
	if [ $$status -ne 0 ] || ! grep -q '^CELL COUNTS PASS$$' $(OWN_CHECKS)/cell_counts.log; then \
	  echo "cell-counts FAIL ($(OWN_CHECKS)/cell_counts.log)"; exit 1; \
	fi; \
	grep -v '^\[INFO' $(OWN_CHECKS)/cell_counts.log > $(OWN_CHECKS)/cell_counts.txt

# A lane whose operand-valid register lost its reset must show it unknown.
X_CHECK = $(OWN_CHECKS)/x_check

x-check:
	@rm -rf $(X_CHECK)
	@mkdir -p $(X_CHECK)/no_reset
	@cp -rL rtl $(X_CHECK)/no_reset/rtl
	patch -s -p1 -d $(X_CHECK)/no_reset < tests/cases/x_check_no_reset.patch
	@if $(call sim_four_state,$(X_CHECK)/no_reset/rtl,tb/x_after_reset_tb.sv,x_after_reset_tb,$(X_CHECK)/no_reset); then \
	  echo "x-check passed the lane without the reset of opnd_a_valid ($(X_CHECK)/no_reset/run.log)"; exit 1; \
	fi
	@grep -q '^X-CHECK unknown opnd_a_valid' $(X_CHECK)/no_reset/run.log || \
	  { echo "x-check failed the lane without its reset, but not on opnd_a_valid"; tail -5 $(X_CHECK)/no_reset/run.log; exit 1; }
	@echo "x-check refuses the lane without the reset of opnd_a_valid"
	@status=0; $(call sim_four_state,rtl,tb/x_after_reset_tb.sv,x_after_reset_tb,$(X_CHECK)/design) || status=$$?; \
	grep '^X-CHECK' $(X_CHECK)/design/run.log | head -30; \
	if [ $$status -ne 0 ] || ! grep -q '^X-CHECK PASS$$' $(X_CHECK)/design/run.log; then \
	  $(call sim_errors,$(X_CHECK)/design/run.log); echo "x-check FAIL: exit status $$status ($(X_CHECK)/design/run.log)"; exit 1; \
	fi

# A lane with its flops, buffers and inverters swapped to SLVT must fail.
vt-check:
	@mkdir -p $(OWN_CHECKS)
	@bash tests/cases/vt_share_slvt_swap.sh "$(OWN_LANE_DEF)" "$(OWN_TOP_DEF)" "$(OWN_LANE_LEF)" $(OWN_CHECKS)/vt_share_swap
	@status=0; $(OWN_DEFS) openroad -no_splash -exit scripts/vt_share.tcl > $(OWN_CHECKS)/vt_share.log 2>&1 || status=$$?; \
	grep -v '^\[INFO' $(OWN_CHECKS)/vt_share.log; exit $$status

# A lane with one chain link cut must fail, and leave no map.
scan-map:
	@mkdir -p $(OWN_CHECKS) $(BUILD)/handoff
	@bash tests/cases/scan_map_cut_link.sh "$(OWN_LANE_DEF)" "$(OWN_TOP_DEF)" "$(OWN_LANE_LEF)" $(OWN_CHECKS)/scan_map_cut
	@status=0; $(OWN_DEFS) MAP_DIR=$(BUILD)/handoff openroad -no_splash -exit scripts/scan_map.tcl \
	  > $(OWN_CHECKS)/scan_map.log 2>&1 || status=$$?; \
	grep -v '^\[INFO' $(OWN_CHECKS)/scan_map.log; exit $$status

# Static drop in the worst shift period
#
# The lane's shift simulation is built again with every driven net of the
# lane bound into the bench. A first run finds the shift edge that toggles the
# most flops, and a second run stops after that edge and writes each net's
# toggles over one shift cycle. scripts/shift_ir/lane.tcl turns them into
# activity over one scan_clk period and solves the lane's grid, and
# scripts/shift_ir/top.tcl solves the top's grid with the shifting pair drawing
# that power, then adds the two levels per rail. A lane whose activity is
# raised eightfold must fail its share first.
SHIFT_IR = $(OWN_CHECKS)/shift_ir
SHIFT_IR_LANE ?= $(BUILD)/vrf_lane
SHIFT_IR_TOP ?= $(BUILD)/vrf
SHIFT_IR_TOP_SPEF ?=
SHIFT_IR_SIM = $(SHIFT_IR)/sim
SHIFT_IR_SOURCES = +define+SHIFT_ACTIVITY tb/scan/vrf_activity_taps.sv $(SHIFT_IR_SIM)/activity_taps.sv \
  $(SHIFT_IR_SIM)/netlist.v

.PHONY: shift-ir shift-ir-lane

$(SHIFT_IR_SIM)/netlist.md5: scan-force
	@$(call scan_stamp,$(SHIFT_IR_LANE)/final.v,$@)

$(SHIFT_IR_SIM)/chains.svh: $(SHIFT_IR_SIM)/netlist.md5 scripts/scan_sim/chains.tcl flow/common/asap7.tcl
	LEVEL=vrf_lane NETLIST=$(SHIFT_IR_LANE)/final.v OUT_DIR=$(@D) $(TIMER) scripts/scan_sim/chains.tcl > $(@D)/chains.log 2>&1 || \
	  { rm -f $@; grep -e FAIL -e ERROR $(@D)/chains.log; exit 1; }

$(SHIFT_IR_SIM)/activity_taps.sv: $(SHIFT_IR_SIM)/netlist.md5 scripts/shift_ir/activity_taps.tcl flow/common/asap7.tcl
	NETLIST=$(SHIFT_IR_LANE)/final.v OUT_DIR=$(@D) $(TIMER) scripts/shift_ir/activity_taps.tcl > $(@D)/activity_taps.log 2>&1 || \
	  { rm -f $@; grep -e FAIL -e ERROR $(@D)/activity_taps.log; exit 1; }

$(SHIFT_IR_SIM)/netlist.v: $(SHIFT_IR_SIM)/netlist.md5
	$(call scan_netlist,$(SHIFT_IR_LANE)/final.v,$@)

$(SHIFT_IR_SIM)/obj/Vvrf_lane_scan_tb: $(SHIFT_IR_SIM)/netlist.v $(SHIFT_IR_SIM)/chains.svh $(SHIFT_IR_SIM)/activity_taps.sv \
  tb/scan/vrf_activity_taps.sv $(SCAN_MODELS) $(SCAN_TB_COMMON) $(SCAN_LANE_TB)
	$(call scan_build,$(SHIFT_IR_SIM),$(SHIFT_IR_SOURCES),$(SCAN_LANE_TB),$(SHIFT_IR_SIM))

# The first run must pass the shift simulation and name its worst edge.
$(SHIFT_IR_SIM)/activity.txt: $(SHIFT_IR_SIM)/obj/Vvrf_lane_scan_tb
	@rm -f $@
	@if $(call scan_run,$(SHIFT_IR_SIM),$(SCAN_LANE_TB)); then :; else \
	  grep -e '^SCAN' -e '%Error' -e '%Fatal' $(SHIFT_IR_SIM)/run.log | head -20; \
	  echo "SHIFT-IR FAIL: the shift simulation failed ($(SHIFT_IR_SIM)/run.log)"; exit 1; \
	fi
	@edge=$$(sed -n 's/^SCAN worst shift edge: .*(shift edge \([0-9][0-9]*\) of the run)$$/\1/p' $(SHIFT_IR_SIM)/run.log); \
	if [ -z "$$edge" ]; then echo "SHIFT-IR FAIL: no worst shift edge in $(SHIFT_IR_SIM)/run.log"; exit 1; fi; \
	grep '^SCAN worst shift edge' $(SHIFT_IR_SIM)/run.log; \
	$(SHIFT_IR_SIM)/obj/Vvrf_lane_scan_tb $(SCAN_RUN_FLAGS) +activity_edge=$$edge +activity_file=$@.new \
	  > $(SHIFT_IR_SIM)/activity.log 2>&1 || { tail -5 $(SHIFT_IR_SIM)/activity.log; rm -f $@.new; exit 1; }; \
	if grep -q -e 'SCAN CHECK FAIL' -e '%Error' -e '%Fatal' $(SHIFT_IR_SIM)/activity.log || \
	   ! grep -q '^SHIFT ACTIVITY edge' $(SHIFT_IR_SIM)/activity.log; then \
	  tail -5 $(SHIFT_IR_SIM)/activity.log; echo "SHIFT-IR FAIL: no activity from shift edge $$edge"; rm -f $@.new; exit 1; \
	fi
	@grep '^SHIFT ACTIVITY' $(SHIFT_IR_SIM)/activity.log
	@mv $@.new $@

# $(call shift_ir_lane,ACTIVITY,OUT_DIR)
shift_ir_lane = LANE_DIR=$(SHIFT_IR_LANE) NETS=$(SHIFT_IR_SIM)/activity_nets.txt ACTIVITY=$(1) OUT_DIR=$(2) \
  $(TIMER) scripts/shift_ir/lane.tcl > $(2).log 2>&1

shift-ir-lane: $(SHIFT_IR_SIM)/activity.txt
	@mkdir -p $(SHIFT_IR)
	@bash tests/cases/shift_ir_hot_lane.sh $(SHIFT_IR_SIM)/activity.txt $(SHIFT_IR)/hot_lane/activity.txt 8
	@if $(call shift_ir_lane,$(SHIFT_IR)/hot_lane/activity.txt,$(SHIFT_IR)/hot_lane); then \
	  grep '^SHIFT-IR' $(SHIFT_IR)/hot_lane.log; echo "shift-ir passed a lane with eight times its shift activity"; exit 1; \
	fi
	@grep -q '^SHIFT-IR lane .* over the lane share' $(SHIFT_IR)/hot_lane.log || \
	  { tail -5 $(SHIFT_IR)/hot_lane.log; echo "shift-ir failed the lane with eight times its activity, but not on its share"; exit 1; }
	@echo "shift-ir refuses the lane with eight times its shift activity: $$(grep -m 1 'over the lane share' $(SHIFT_IR)/hot_lane.log)"
	@status=0; $(call shift_ir_lane,$(SHIFT_IR_SIM)/activity.txt,$(SHIFT_IR)/lane) || status=$$?; \
	grep '^SHIFT-IR' $(SHIFT_IR)/lane.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SHIFT-IR lane PASS$$' $(SHIFT_IR)/lane.log; then \
	  grep -E '^(Error|\[ERROR)' $(SHIFT_IR)/lane.log | head -5; echo "shift-ir FAIL: lane ($(SHIFT_IR)/lane.log)"; exit 1; \
	fi

# The top needs the routed lane's result, and fails without its own routed database.
# SHIFT_IR_TOP_SPEF=placement estimates the top's wires instead, and fails after printing the figures.
shift-ir: shift-ir-lane
	@status=0; $(if $(SHIFT_IR_TOP_SPEF),TOP_SPEF=$(SHIFT_IR_TOP_SPEF)) TOP_DIR=$(SHIFT_IR_TOP) LANE_DIR=$(SHIFT_IR_LANE) LANE_RESULT=$(SHIFT_IR)/lane/result.tcl OUT_DIR=$(SHIFT_IR)/top \
	  $(TIMER) scripts/shift_ir/top.tcl > $(SHIFT_IR)/top.log 2>&1 || status=$$?; \
	grep '^SHIFT-IR' $(SHIFT_IR)/top.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SHIFT-IR PASS$$' $(SHIFT_IR)/top.log; then \
	  grep -E '^(Error|\[ERROR)' $(SHIFT_IR)/top.log | head -5; echo "shift-ir FAIL: top and sum ($(SHIFT_IR)/top.log)"; exit 1; \
	fi
