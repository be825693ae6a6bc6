# Checks of the ECO's routed top
#
# make eco-clock-eq  the clock unit cut from the top's netlist against the patched vrf_clock_unit, test inputs free
# make eco-x-check   four-state run of the routed netlists: no control output unknown after reset

ECO_EQ = $(ECO)/eq_clock
ECO_EQ_NETLIST ?= $(ECO)/vrf/final.v
ECO_EQ_SYNTH_FILES ?= $(ECO)/synth/synth.files
ECO_EQ_FROZEN_NETLIST ?= $(BUILD)/vrf/final.v

# $(call eco_clock_eq,NETLIST,RTL_DIR,SYNTH_FILES,NAME) runs one proof in $(ECO_EQ)/NAME, log in $(ECO_EQ)/NAME.log.
eco_clock_eq = tools/eq/clock_unit.sh $(1) $(2) $(3) $(ECO_EQ)/$(4) > $(ECO_EQ)/$(4).log 2>&1

.PHONY: eco-clock-eq eco-x-check

# The unit's cells are cut from the flat top back to the block's inputs (tools/eq/clock_unit_cut.py says where
# each output is taken) and proved with test_mode and scan_en free, unlike make top-eq, which holds both low.
# The proof ends at the unit's outputs: the scan enable tree, the chains and the scan_out mux are checked by
# the capture simulation alone.
#
# The frozen top must differ from the patched unit on an output that the ECO changes, and match the frozen
# unit, so that its difference comes from the ECO and not from the cut. Then the ECO's top must match.
eco-clock-eq: eco-src
	@mkdir -p $(ECO_EQ)
	@status=0; $(call eco_clock_eq,$(ECO_EQ_FROZEN_NETLIST),$(ECO_SRC)/rtl,$(BUILD)/vrf/synth.files,frozen_top_patched_rtl) \
	  || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "eco-clock-eq passed the frozen top against the patched clock unit ($(ECO_EQ)/frozen_top_patched_rtl.log)"; exit 1; \
	fi; \
	if [ $$status -ne 1 ] || ! grep -qE '^differing outputs .*(axi_phase|axi_clk|top_clk|pair_clk)' $(ECO_EQ)/frozen_top_patched_rtl.log; then \
	  tail -8 $(ECO_EQ)/frozen_top_patched_rtl.log; \
	  echo "eco-clock-eq failed the frozen top, but not on a clock or axi_phase (exit $$status)"; exit 1; \
	fi
	@echo "eco-clock-eq refuses the frozen top against the patched clock unit: $$(grep '^differing' $(ECO_EQ)/frozen_top_patched_rtl.log)"
	@status=0; $(call eco_clock_eq,$(ECO_EQ_FROZEN_NETLIST),rtl,$(BUILD)/vrf/synth.files,frozen_top_frozen_rtl) || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -8 $(ECO_EQ)/frozen_top_frozen_rtl.log; \
	  echo "eco-clock-eq FAIL: the frozen top does not match its own clock unit (exit $$status)"; exit 1; \
	fi
	@echo "eco-clock-eq passes the frozen top against the frozen clock unit"
	@status=0; $(call eco_clock_eq,$(ECO_EQ_NETLIST),$(ECO_SRC)/rtl,$(ECO_EQ_SYNTH_FILES),eco_top) || status=$$?; \
	grep -v '^vrf_clock_unit$$' $(ECO_EQ)/eco_top.log; \
	if [ $$status -ne 0 ]; then echo "eco-clock-eq FAIL: exit $$status ($(ECO_EQ)/eco_top.log)"; exit 1; fi

# Four-state run with the routed netlists in place of the RTL. The bench reaches the block by its ports
# alone, so it runs unchanged. Every threshold flavour runs on the RVT model of its cell.
ECO_X_CHECK = $(ECO)/x_check
ECO_X_TOP ?= $(ECO)/vrf/final.v
ECO_X_LANE ?= $(BUILD)/vrf_lane/final.v
eco_x_netlist = test -f $(1) || { echo "no netlist $(1)"; exit 1; }; \
  sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' $(1) > $(2)

# $(call eco_x_run,TOP_NETLIST,RUN_DIR) with the lane's netlist from $(ECO_X_CHECK)/lane.v
define eco_x_run
printf '%s\n' $(ECO_SRC)/rtl/common/vrf_pkg.sv $(1) $(ECO_X_CHECK)/lane.v $(ECO_SRC)/rtl/models/fakeram7_128x64.sv \
  $(addprefix -v ,$(SIM_CELLS)) $(ECO_SRC)/tb/x_after_reset_tb.sv > $(2)/files.f && \
timeout $(SIM_TIMEOUT) poppy sim -f tools/poppy/four_state.f -f $(2)/files.f --top x_after_reset_tb > $(2)/run.log 2>&1
endef

# A top whose pair reset register of lanes 0 and 1 lost its clear must show opnd_a_valid unknown.
eco-x-check: eco-src
	@rm -rf $(ECO_X_CHECK)
	@mkdir -p $(ECO_X_CHECK)/cut_reset $(ECO_X_CHECK)/design
	@$(call eco_x_netlist,$(ECO_X_LANE),$(ECO_X_CHECK)/lane.v)
	@$(call eco_x_netlist,$(ECO_X_TOP),$(ECO_X_CHECK)/design/top.v)
	@bash tests/cases/eco_x_check_cut_reset.sh $(ECO_X_CHECK)/design/top.v $(ECO_X_CHECK)/cut_reset/top.v
	@if $(call eco_x_run,$(ECO_X_CHECK)/cut_reset/top.v,$(ECO_X_CHECK)/cut_reset); then \
	  echo "eco-x-check passed the top with the pair reset cut ($(ECO_X_CHECK)/cut_reset/run.log)"; exit 1; \
	fi
	@grep -q '^X-CHECK unknown opnd_a_valid' $(ECO_X_CHECK)/cut_reset/run.log || \
	  { echo "eco-x-check failed the top with the pair reset cut, but not on opnd_a_valid"; tail -5 $(ECO_X_CHECK)/cut_reset/run.log; exit 1; }
	@echo "eco-x-check refuses the top with the pair reset cut"
	@status=0; $(call eco_x_run,$(ECO_X_CHECK)/design/top.v,$(ECO_X_CHECK)/design) || status=$$?; \
	grep '^X-CHECK' $(ECO_X_CHECK)/design/run.log | head -30; \
	if [ $$status -ne 0 ] || ! grep -q '^X-CHECK PASS$$' $(ECO_X_CHECK)/design/run.log; then \
	  $(call sim_errors,$(ECO_X_CHECK)/design/run.log); echo "eco-x-check FAIL: exit status $$status ($(ECO_X_CHECK)/design/run.log)"; exit 1; \
	fi

# Release 1.3's clock unit, cut from its routed top (build/eco2/vrf) and proved against release 1.3's patched
# vrf_clock_unit with the test inputs free. Release 1.3 ANDs the AXI reset synchronizer's output into
# axi_reset_n outside test mode, so the cut takes that register as a term of the select. Two refusals come
# first: ECO 1's routed top must differ on axi_reset_n, and release 1.3's top must differ from the unit with
# its phase gate's enable inverted (tests/cases/eco2_phase_gate_inverted.patch) on a clock.
#
# The proof lets the reference power up in whatever state serves, so it cannot tell a gate whose latch
# keeps its power-up value from one that clears it: the bench's capture_cold run, not this proof, shows that
# repair.
ECO2_EQ = $(BUILD)/eco2/eq_clock
ECO2_EQ_TERM = u_clock_unit.u_axi_reset_sync.rst_sync_n
ECO2_EQ_TOP = $(BUILD)/eco2/vrf/final.v
ECO2_EQ_FILES = $(BUILD)/eco2/vrf/synth.files
eco2_clock_eq = tools/eq/clock_unit.sh $(1) $(2) $(3) $(ECO2_EQ)/$(4) $(5) > $(ECO2_EQ)/$(4).log 2>&1

.PHONY: eco2-clock-eq
eco2-clock-eq: eco2-src
	@test -f $(ECO2_EQ_TOP) || { echo "eco2-clock-eq: no $(ECO2_EQ_TOP); run make eco2"; exit 1; }
	@test -f $(ECO_EQ_NETLIST) || { echo "eco2-clock-eq: no $(ECO_EQ_NETLIST); run make eco"; exit 1; }
	@rm -rf $(ECO2_EQ) && mkdir -p $(ECO2_EQ)/mutant
	@status=0; $(call eco2_clock_eq,$(ECO_EQ_NETLIST),$(BUILD)/eco2/src/rtl,$(ECO_EQ_SYNTH_FILES),eco1_top) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qE '^differing outputs .*axi_reset_n' $(ECO2_EQ)/eco1_top.log; then \
	  tail -8 $(ECO2_EQ)/eco1_top.log; \
	  echo "eco2-clock-eq did not refuse ECO 1's top on axi_reset_n (exit $$status)"; exit 1; \
	fi
	@echo "eco2-clock-eq refuses ECO 1's top against release 1.3's clock unit: $$(grep '^differing' $(ECO2_EQ)/eco1_top.log)"
	@cp -r $(BUILD)/eco2/src/rtl $(ECO2_EQ)/mutant/rtl
	@patch -s -p1 -d $(ECO2_EQ)/mutant < tests/cases/eco2_phase_gate_inverted.patch
	@status=0; $(call eco2_clock_eq,$(ECO2_EQ_TOP),$(ECO2_EQ)/mutant/rtl,$(ECO2_EQ_FILES),inverted_gate,$(ECO2_EQ_TERM)) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qE '^differing outputs .*(axi_clk|top_clk|pair_clk)' $(ECO2_EQ)/inverted_gate.log; then \
	  tail -8 $(ECO2_EQ)/inverted_gate.log; \
	  echo "eco2-clock-eq did not refuse the unit with the phase gate inverted on a clock (exit $$status)"; exit 1; \
	fi
	@echo "eco2-clock-eq refuses the unit with the phase gate inverted: $$(grep '^differing' $(ECO2_EQ)/inverted_gate.log)"
	@status=0; $(call eco2_clock_eq,$(ECO2_EQ_TOP),$(BUILD)/eco2/src/rtl,$(ECO2_EQ_FILES),release_top,$(ECO2_EQ_TERM)) || status=$$?; \
	grep -v '^vrf_clock_unit$$' $(ECO2_EQ)/release_top.log; \
	if [ $$status -ne 0 ]; then echo "eco2-clock-eq FAIL: exit $$status ($(ECO2_EQ)/release_top.log)"; exit 1; fi
