# ECO 1 testbench
#
# make eco-bench   every bench run and the lane bench on the patched copies in build/eco1/src, each of
#                  which must end in BENCH PASS, after the patched capture run has refused the release RTL

ECO_BENCH = $(ECO)/bench
ECO_BENCH_REFUSAL = $(ECO)/bench_release_rtl

.PHONY: eco-bench eco-bench-refusal

# The copy's own bench rules build and judge it, so every path they name, the
# lane bench's included, resolves inside the copy.
eco_bench_make = $(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk BENCH_JOBS=$(BENCH_JOBS)

# The release RTL gives every controller two capture pulses, so the patched
# capture run must fail there, and first at its count of the top's edges.
eco-bench-refusal: $(ECO)/design.json
	@$(eco_bench_make) BENCH_DIR=$(abspath $(ECO_BENCH_REFUSAL)) BENCH_RTL="$(abspath $(BENCH_RTL))" \
	  $(abspath $(ECO_BENCH_REFUSAL))/obj/Vvrf_tb
	@log=$(ECO_BENCH_REFUSAL)/capture.log; \
	$(ECO_BENCH_REFUSAL)/obj/Vvrf_tb +test=capture +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	  echo "eco-bench passed the capture run on the release RTL ($$log)"; exit 1; \
	fi; \
	first=$$(grep -m 1 -e 'CHECK FAIL' -e '%Error' -e '%Fatal' $$log); \
	case "$$first" in \
	  "CHECK FAIL capture "*"top clock edges after scan_en fell, expected three in a row") \
	    echo "eco-bench refuses the release RTL: $$first";; \
	  *) echo "eco-bench failed the release RTL, but not first at the count of top edges ($$log)"; \
	     echo "    $${first:-no failed check}"; tail -3 $$log | sed 's/^/    /'; exit 1;; \
	esac

eco-bench: $(ECO)/design.json eco-bench-refusal
	@$(eco_bench_make) BENCH_DIR=$(abspath $(ECO_BENCH)) bench
