# Release 1.3 testbench
#
# make eco2-bench   each new run on the release 1.2 RTL, which must fail at its own check, shift_round on
#                   a mutant of the patched RTL, which must fail likewise, then every bench run and the
#                   lane bench on the patched copies in build/eco2/src, each of which must end in BENCH PASS

ECO2_BENCH = $(ECO2)/bench
ECO2_BENCH_REFUSAL = $(ECO2)/bench_release_rtl
eco2_bench_make = $(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk BENCH_JOBS=$(BENCH_JOBS)

# Release 1.2's RTL, as ECO 1's copy holds it, in the order the bench reads it
ECO2_OLD_RTL = $(abspath $(ECO_SRC)/rtl/common/vrf_pkg.sv \
  $(filter-out $(ECO_SRC)/rtl/common/vrf_pkg.sv,$(wildcard $(ECO_SRC)/rtl/common/*.sv)) \
  $(wildcard $(ECO_SRC)/rtl/models/*.sv) $(wildcard $(ECO_SRC)/rtl/lane/*.sv) $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO2_OLD_LANE_RTL = $(abspath $(addprefix $(ECO_SRC)/,rtl/common/vrf_pkg.sv rtl/common/vrf_clock_gate.sv \
  rtl/common/vrf_clock_mux.sv rtl/common/vrf_sram_128x64.sv rtl/common/vrf_sync2.sv) \
  $(wildcard $(ECO_SRC)/rtl/models/*.sv) $(wildcard $(ECO_SRC)/rtl/lane/*.sv))

# The patched RTL, in the same order
ECO2_NEW_RTL = $(subst $(abspath $(ECO_SRC)),$(abspath $(ECO2_SRC)),$(ECO2_OLD_RTL))

# Each new run and the check at which it must first fail on release 1.2 (a + stands for a space)
ECO2_REFUSALS = mask_credit:mask+credit capture_cold:scan_en+rise reset_edges:reset+edge

.PHONY: eco2-bench eco2-bench-refusal eco2-bench-mutant

eco2-bench-refusal: $(ECO2)/design.json
	@$(eco2_bench_make) BENCH_DIR=$(abspath $(ECO2_BENCH_REFUSAL)) BENCH_RTL="$(ECO2_OLD_RTL)" \
	  BENCH_LANE_RTL="$(ECO2_OLD_LANE_RTL)" $(abspath $(ECO2_BENCH_REFUSAL))/obj/Vvrf_tb \
	  $(abspath $(ECO2_BENCH_REFUSAL))/lane_obj/Vvrf_lane_tb
	@status=0; for pair in $(ECO2_REFUSALS); do \
	  run=$${pair%%:*}; check=$$(echo $${pair#*:} | tr + ' '); log=$(ECO2_BENCH_REFUSAL)/$$run.log; \
	  $(ECO2_BENCH_REFUSAL)/obj/Vvrf_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  first=$$(grep -m 1 -e 'CHECK FAIL' -e '%Error' -e '%Fatal' $$log); \
	  case "$$first" in \
	    "CHECK FAIL $$check "*) echo "eco2-bench refuses release 1.2 in $$run: $$first";; \
	    *) echo "eco2-bench did not refuse release 1.2 in $$run at '$$check' ($$log)"; \
	       echo "    $${first:-no failed check}"; status=1;; \
	  esac; \
	done; \
	log=$(ECO2_BENCH_REFUSAL)/lane.log; \
	$(ECO2_BENCH_REFUSAL)/lane_obj/Vvrf_lane_tb +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	first=$$(grep -m 1 -e 'CHECK FAIL' -e '%Error' -e '%Fatal' $$log); \
	case "$$first" in \
	  "CHECK FAIL late write "*) echo "eco2-bench refuses release 1.2's lane: $$first";; \
	  *) echo "eco2-bench did not refuse release 1.2's lane at 'late write' ($$log)"; \
	     echo "    $${first:-no failed check}"; status=1;; \
	esac; \
	exit $$status

# The run that watches the top's shift edge, shift_round, must fail at its own
# check on the patched RTL with the phase gate's clock condition inverted
# (tests/cases/eco2_phase_gate_inverted.patch), a mutant that the other runs
# let through.
ECO2_BENCH_MUTANT = $(ECO2)/bench_phase_gate_mutant

eco2-bench-mutant: $(ECO2)/design.json
	@rm -rf $(ECO2_BENCH_MUTANT) && mkdir -p $(ECO2_BENCH_MUTANT)/src
	@cp -r $(ECO2_SRC)/rtl $(ECO2_BENCH_MUTANT)/src/
	@patch -s -p1 -d $(ECO2_BENCH_MUTANT)/src < tests/cases/eco2_phase_gate_inverted.patch || \
	  { echo "eco2-bench: the phase gate mutant does not apply"; exit 1; }
	@$(eco2_bench_make) BENCH_DIR=$(abspath $(ECO2_BENCH_MUTANT)) \
	  BENCH_RTL="$(subst $(abspath $(ECO2_SRC))/rtl,$(abspath $(ECO2_BENCH_MUTANT))/src/rtl,$(ECO2_NEW_RTL))" \
	  $(abspath $(ECO2_BENCH_MUTANT))/obj/Vvrf_tb
	@log=$(ECO2_BENCH_MUTANT)/shift_round.log; \
	$(ECO2_BENCH_MUTANT)/obj/Vvrf_tb +test=shift_round +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	first=$$(grep -m 1 -e 'CHECK FAIL' -e '%Error' -e '%Fatal' $$log); \
	case "$$first" in \
	  "CHECK FAIL shift round "*) echo "eco2-bench refuses the phase gate mutant in shift_round: $$first";; \
	  *) echo "eco2-bench did not refuse the phase gate mutant at 'shift round' ($$log)"; \
	     echo "    $${first:-no failed check}"; exit 1;; \
	esac

eco2-bench: $(ECO2)/design.json eco2-bench-refusal eco2-bench-mutant
	@$(eco2_bench_make) BENCH_DIR=$(abspath $(ECO2_BENCH)) bench
