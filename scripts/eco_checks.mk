# ECO 1 scan checks
#
# make eco-scan-sim-top  the block's shift simulation with three capture pulses, on the ECO's routed top
# make eco-capture-sim   capture test of the routed block (pulses per clock domain, a transition inside the
#                        AXI domain, the unload), which must refuse T16 and pass the ECO's routed top

ECO_T16_NETLIST ?= $(BUILD)/vrf/final.v
ECO_NETLIST ?= $(ECO)/vrf/final.v
ECO_SCAN_SIM ?= $(ECO)/scan_sim_eco
ECO_SCAN_SIM_T16 ?= $(ECO)/scan_sim_t16
ECO_SCAN_TB = $(ECO)/scan_sim_tb
ECO_CAPTURE_TB = $(ECO_SCAN_TB)/vrf_capture_tb.sv

.PHONY: eco-scan-sim-top eco-capture-sim eco-capture-sim-refusal

# The patched bench files are taken out of the ECO's sources and replaced
# only when their content changes, so a fresh copy of the sources does not
# rebuild the simulations.
$(ECO_SCAN_TB)/%: $(ECO)/design.json
	@mkdir -p $(@D)
	@cmp -s $(ECO_SRC)/tb/scan/$* $@ || cp $(ECO_SRC)/tb/scan/$* $@

# Every rule of the shift simulation runs again in a make of its own, with
# the folder, netlist and testbench of the ECO's run.
eco_scan_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SCAN_SIM=$(1) SCAN_TOP_NETLIST=$(2)

eco-scan-sim-top: $(ECO_SCAN_TB)/vrf_scan_tb.sv
	@$(call eco_scan_make,$(ECO_SCAN_SIM),$(ECO_NETLIST)) SCAN_TOP_TB=$< scan-sim-top

# capture test, on the netlist of the make's own SCAN_TOP_NETLIST
ECO_CAPTURE = $(SCAN_SIM)/vrf_capture

$(SCAN_TOP)/domains.svh: $(SCAN_TOP)/chains.svh $(ECO_SCAN_TB)/vrf_capture_domains.py
	python3 $(ECO_SCAN_TB)/vrf_capture_domains.py $(SCAN_TOP_NETLIST) $< $(SCAN_TOP)/taps.sv $@ > $(@D)/domains.log 2>&1 || \
	  { rm -f $@; tail -1 $(@D)/domains.log; exit 1; }
	@grep -v PASS $(@D)/domains.log

$(ECO_CAPTURE)/obj/Vvrf_capture_tb: $(SCAN_TOP_NETLISTS) $(SCAN_TOP)/chains.svh $(SCAN_TOP)/domains.svh \
  $(SCAN_LANE)/chains.svh $(SCAN_MODELS) $(SCAN_TB_COMMON) $(ECO_CAPTURE_TB)
	@mkdir -p $(ECO_CAPTURE)
	$(call scan_build,$(ECO_CAPTURE),$(SCAN_TOP_NETLISTS),$(ECO_CAPTURE_TB),$(SCAN_TOP) $(SCAN_LANE))

# T16 gives every domain two pulses and the AXI flops one, so the test must
# fail there on the AXI domain's pulses and on the transition.
eco-capture-sim-refusal: $(ECO_CAPTURE_TB) $(ECO_SCAN_TB)/vrf_capture_domains.py
	@$(call eco_scan_make,$(ECO_SCAN_SIM_T16),$(ECO_T16_NETLIST)) $(ECO_SCAN_SIM_T16)/vrf_capture/obj/Vvrf_capture_tb
	@if $(call scan_run,$(ECO_SCAN_SIM_T16)/vrf_capture,$(ECO_CAPTURE_TB)); then \
	  echo "capture simulation passed T16 ($(ECO_SCAN_SIM_T16)/vrf_capture/run.log)"; exit 1; \
	fi
	@log=$(ECO_SCAN_SIM_T16)/vrf_capture/run.log; \
	if grep -q 'SCAN CHECK FAIL capture: AXI flops took clk pulses' $$log && grep -q 'SCAN CHECK FAIL transition' $$log; then \
	  echo "capture simulation refuses T16:"; grep '^SCAN CHECK FAIL' $$log | head -12 | sed 's/^/    /'; \
	else \
	  echo "capture simulation failed T16, but not on the AXI pulses and the transition ($$log)"; \
	  grep -e '^SCAN CHECK FAIL' -e '%Error' -e '%Fatal' $$log | head -5; exit 1; \
	fi

eco-capture-sim: eco-capture-sim-refusal
	@$(call eco_scan_make,$(ECO_SCAN_SIM),$(ECO_NETLIST)) $(ECO_SCAN_SIM)/vrf_capture/obj/Vvrf_capture_tb
	@if $(call scan_run,$(ECO_SCAN_SIM)/vrf_capture,$(ECO_CAPTURE_TB)); then \
	  grep -e '^SCAN' -e '^SHIFT' -e '^CAPTURE' $(ECO_SCAN_SIM)/vrf_capture/run.log; \
	else \
	  grep -e '^SCAN' -e '^SHIFT' -e '^CAPTURE' -e '%Error' -e '%Fatal' $(ECO_SCAN_SIM)/vrf_capture/run.log | head -40; \
	  echo "eco-capture-sim FAIL ($(ECO_SCAN_SIM)/vrf_capture/run.log)"; exit 1; \
	fi

# make eco2-capture-sim  the same capture test on release 1.3's routed block (T18 with the L10 lanes), after
#                        its refusal of T16
#
# Release 1.3 leaves the capture test and its domain script as ECO 1 wrote them, so the test runs from ECO 1's
# copies; the target fails if release 1.3's copies differ from them.
ECO2_CAPTURE_SIM = $(BUILD)/eco2/scan_sim_capture
eco2_capture_make = $(call eco_scan_make,$(ECO2_CAPTURE_SIM),$(BUILD)/eco2/vrf/final.v) \
  SCAN_LANE_NETLIST=$(BUILD)/eco2/vrf_lane/final.v SCAN_LANE_LEF=$(BUILD)/eco2/vrf_lane/vrf_lane.lef

.PHONY: eco2-capture-sim
eco2-capture-sim: eco-capture-sim-refusal eco2-src
	@for file in vrf_capture_tb.sv vrf_capture_domains.py; do \
	  cmp -s $(ECO_SCAN_TB)/$$file $(BUILD)/eco2/src/tb/scan/$$file || \
	    { echo "eco2-capture-sim: release 1.3's tb/scan/$$file differs from ECO 1's"; exit 1; }; \
	done
	@$(eco2_capture_make) $(ECO2_CAPTURE_SIM)/vrf_capture/obj/Vvrf_capture_tb
	@if $(call scan_run,$(ECO2_CAPTURE_SIM)/vrf_capture,$(ECO_CAPTURE_TB)); then \
	  grep -e '^SCAN' -e '^SHIFT' -e '^CAPTURE' $(ECO2_CAPTURE_SIM)/vrf_capture/run.log; \
	else \
	  grep -e '^SCAN' -e '^SHIFT' -e '^CAPTURE' -e '%Error' -e '%Fatal' $(ECO2_CAPTURE_SIM)/vrf_capture/run.log | head -40; \
	  echo "eco2-capture-sim FAIL ($(ECO2_CAPTURE_SIM)/vrf_capture/run.log)"; exit 1; \
	fi
