# Testbench of vrf: one build, then every run, each of which must end in BENCH PASS

SIM_VERILATOR ?= verilator
BENCH_DIR ?= $(BUILD)/bench
BENCH_PERIOD ?= 1.176
BENCH_JOBS ?= 3

BENCH_RUNS = workload conflict_free rename masked bypass limits lockstep store_stall \
             load_miss core_reset axi_reset both_resets capture realloc

# the RTL as the simulator reads it, package first; kit cells from the platform at run time
BENCH_RTL ?= rtl/common/vrf_pkg.sv \
             $(filter-out rtl/common/vrf_pkg.sv,$(wildcard rtl/common/*.sv)) \
             $(wildcard rtl/models/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB = tb/vrf_ref_model.sv tb/vrf_fu_model.sv tb/vrf_ls_model.sv tb/vrf_axi_master.sv tb/vrf_tb.sv

BENCH_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module vrf_tb \
              --threads 1 -j $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj

# the lane alone, on its own ports
BENCH_LANE_RTL = rtl/common/vrf_pkg.sv rtl/common/vrf_clock_gate.sv rtl/common/vrf_clock_mux.sv \
                 rtl/common/vrf_sram_128x64.sv rtl/common/vrf_sync2.sv $(wildcard rtl/models/*.sv) \
                 $(wildcard rtl/lane/*.sv)
BENCH_LANE_FLAGS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module vrf_lane_tb \
                   --threads 1 -j $(BENCH_JOBS) -Mdir $(BENCH_DIR)/lane_obj

.PHONY: bench bench-build bench-lane

bench-build: $(BENCH_DIR)/obj/Vvrf_tb $(BENCH_DIR)/lane_obj/Vvrf_lane_tb

$(BENCH_DIR)/obj/Vvrf_tb: $(BENCH_RTL) $(BENCH_TB) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(SIM_VERILATOR) $(BENCH_FLAGS) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/lane_obj/Vvrf_lane_tb: $(BENCH_LANE_RTL) tb/vrf_lane_tb.sv tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(SIM_VERILATOR) $(BENCH_LANE_FLAGS) $(BENCH_LANE_RTL) $(BENCH_CELLS) tb/vrf_lane_tb.sv > $(BENCH_DIR)/lane_build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/lane_build.log; exit 1; }

bench-lane: $(BENCH_DIR)/lane_obj/Vvrf_lane_tb
	@$(BENCH_DIR)/lane_obj/Vvrf_lane_tb +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/lane.log 2>&1; \
	if [ $$? -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/lane.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "lane bench     pass"; \
	else \
	  echo "lane bench     FAIL  ($(BENCH_DIR)/lane.log)"; grep -m 5 -e 'CHECK FAIL' -e 'BENCH FAIL' $(BENCH_DIR)/lane.log; exit 1; \
	fi

# A run passes when its last line is BENCH PASS and no line reports a failure.
bench: $(BENCH_DIR)/obj/Vvrf_tb bench-lane
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vvrf_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' $$log; then \
	    printf '%-14s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL  %6.2f s  (%s)\n' $$run $$seconds $$log; \
	    grep -m 5 -e 'CHECK FAIL' -e 'BENCH FAIL' -e '%Error' -e 'Assertion' $$log | sed 's/^/    /'; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	for run in $(BENCH_RUNS); do grep -s '^FIGURE' $(BENCH_DIR)/$$run.log | sed "s/^/$$run: /"; done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi
