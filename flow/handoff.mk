# hand-off targets
#
# make                every level to GDS, and the hand-off views of both levels
# make handoff        the views in build/handoff/vrf_lane and build/handoff/vrf
# make top-abstract   the routed top's LEF and its Liberty at SS, TT and FF
# make handoff-sdc    each level's constraints per mode as standalone SDC
# make handoff-timing timing reports per level and mode, and the flat timing of the block
# make handoff-ir     IR reports per level in func and shift, from the sign-off runs and make shift-ir

HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = SS TT FF

.PHONY: handoff top-abstract handoff-sdc handoff-force handoff-timing handoff-ir

# Each level: GDS, LEF, Liberty, netlist, parasitics, one SDC a mode and the
# timing reports, with the block's flat timing and scan map beside the top's
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))
handoff_timing = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode)_setup_SS.rpt $(HANDOFF)/$(1)/$(1)_$(mode)_hold_FF.rpt)
handoff: $(call handoff_views,vrf_lane) $(call handoff_views,vrf) handoff-timing $(HANDOFF)/vrf/vrf_scan_map.csv
handoff-timing: $(call handoff_timing,vrf_lane) $(call handoff_timing,vrf) $(HANDOFF)/vrf/vrf_flat_timing.rpt

top-abstract: $(TOP)/vrf.lef $(HANDOFF_CORNERS:%=$(TOP)/vrf_%.lib)
handoff-sdc: $(HANDOFF_MODES:%=$(LANE)/vrf_lane_%.sdc) $(HANDOFF_MODES:%=$(TOP)/vrf_%.sdc)

# Top views
#
# A step runs again only when the content of what it reads changes: its stamp is rewritten only then.
# $(call top_view,NAME,SCRIPT,INPUTS,OUTPUT,ENVIRONMENT)
define top_view
$(TOP)/$(1).inputs.md5: top-force $(3)
	@mkdir -p $$(@D)
	@{ $$(PNR_VERSION); echo "$(5)"; md5sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): override THREADS = $(TOP_THREADS)
$(4): $(TOP)/$(1).inputs.md5
	$$(call pnr_stage,$(2),$(TOP)/reports/$(1)/$(1).log,$(4),BUILD=$(BUILD) $(5))
endef

# As for the lane, each corner of the Liberty is written in a session of its
# own, because with several corners loaded the fast view takes the slow
# delays. The functional constraints are read without the port drivers, or the
# model counts the clock port's driver into every arc. Every constraint file is
# copied, so that func.sdc sources the copies.
$(TOP)/views/func.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	$(foreach file,$(TOP_SDC),sed -e '/set_driving_cell/d' -e 's|constraints/vrf/|$(@D)/|g' $(file) > $(@D)/$(notdir $(file));)

$(eval $(call top_view,12_abstract_lef,flow/top/12_abstract_lef.tcl,$(TOP)/final.odb,$(TOP)/vrf.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view,12_abstract_$(corner),flow/top/12_abstract_lib.tcl,\
  $(TOP)/final.odb $(TOP)/final.spef $(TOP)/views/func.sdc $(TOP_SDC) $(LANE)/vrf_lane_$(corner).lib flow/common/asap7.tcl,\
  $(TOP)/vrf_$(corner).lib,CORNER=$(corner))))

# SDC
#
# Each mode's constraints are read on the final netlist and written out again
# by OpenROAD's timer, the one that sign-off runs, rather than copied: copies
# would still source the sign-off command's procs and find the clock gates by
# pattern. The written file holds the resolved clocks, cases and budgets, each
# budget on the register that this timer finds nearest the mean clock arrival.
# $(call sdc_view,LEVEL,MODE,INPUTS)
define sdc_view
$(BUILD)/$(1)/sdc_$(2).inputs.md5: handoff-force $(3)
	@mkdir -p $$(@D)
	@{ openroad -version; md5sum flow/handoff/sdc.tcl $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(1)_$(2).sdc: $(BUILD)/$(1)/sdc_$(2).inputs.md5
	@mkdir -p $$(@D)/reports
	@rm -f $$@
	BUILD=$(BUILD) LEVEL=$(1) MODE=$(2) $(TIMER) flow/handoff/sdc.tcl > $$(@D)/reports/sdc_$(2).log 2>&1 && test -s $$@ || \
	  { tail -20 $$(@D)/reports/sdc_$(2).log; exit 1; }
endef

HANDOFF_SDC_INPUTS = flow/common/asap7.tcl
$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_view,vrf_lane,$(mode),\
  $(LANE)/final.v $(LANE)/final.spef $(LANE_SDC) $(HANDOFF_SDC_INPUTS))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_view,vrf,$(mode),\
  $(TOP)/final.v $(TOP)/final.spef $(TOP_SDC) $(LANE)/vrf_lane.lef $(TOP_LANE_VIEWS) $(HANDOFF_SDC_INPUTS))))

# Hand-off folder
#
# Hard links into the level's build folder, so the views cost no space. A view
# is linked again whenever the flow writes a new one.
define handoff_link
	@mkdir -p $(@D)
	rm -f $@
	ln $< $@
endef

$(HANDOFF)/vrf_lane/vrf_lane.gds: $(LANE)/final.gds
	$(handoff_link)
$(HANDOFF)/vrf_lane/vrf_lane.v: $(LANE)/final.v
	$(handoff_link)
$(HANDOFF)/vrf_lane/vrf_lane.spef: $(LANE)/final.spef
	$(handoff_link)
$(HANDOFF)/vrf_lane/vrf_lane%: $(LANE)/vrf_lane%
	$(handoff_link)

$(HANDOFF)/vrf/vrf.gds: $(TOP)/final.gds
	$(handoff_link)
$(HANDOFF)/vrf/vrf.v: $(TOP)/final.v
	$(handoff_link)
$(HANDOFF)/vrf/vrf.spef: $(TOP)/final.spef
	$(handoff_link)
$(HANDOFF)/vrf/vrf%: $(TOP)/vrf%
	$(handoff_link)

# Timing reports
#
# Each report is written again only when what it reads changes, and a failed
# run leaves none. Each generator first runs once on its bad input from
# tests/cases, which it must refuse; that run is repeated only when the
# generator changes.
HANDOFF_CASES = $(BUILD)/checks/handoff
HANDOFF_LANE_GROUPS = wb_* cmd_* opnd_* sts_* scan_* rst_n
HANDOFF_TOP_GROUPS = wb_* disp_* commit_* opnd_* s_axi_* fu_credit* axi_phase scan_*
HANDOFF_TIMING_SCRIPTS = flow/handoff/timing.tcl flow/handoff/header.tcl flow/common/asap7.tcl

# A lane mode whose constraints create no clock must fail.
$(HANDOFF_CASES)/timing_no_clock.done: $(HANDOFF_TIMING_SCRIPTS) tests/cases/handoff_timing_no_clock.sh \
  tests/cases/handoff_timing_no_clock.sdc $(LANE)/final.v $(LANE)/final.spef
	@mkdir -p $(@D)
	@rm -f $@
	@bash tests/cases/handoff_timing_no_clock.sh $(LANE)/final.v $(LANE)/final.spef $(HANDOFF_CASES)/timing_no_clock "$(TIMER)"
	@touch $@

# $(call timing_report,LEVEL,MODE,CHECK,CORNER,INPUTS,ENVIRONMENT)
define timing_report
$(BUILD)/$(1)/handoff/$(2)_$(3).inputs.md5: handoff-force $(5)
	@mkdir -p $$(@D)
	@{ openroad -version; echo '$(6)'; md5sum $(HANDOFF_TIMING_SCRIPTS) $(5); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(1)/$(1)_$(2)_$(3)_$(4).rpt: $(BUILD)/$(1)/handoff/$(2)_$(3).inputs.md5 | $(HANDOFF_CASES)/timing_no_clock.done
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(6) LEVEL=$(1) MODE=$(2) CORNER=$(4) SDC=constraints/$(1)/$(2).sdc REPORT=$$@ HANDOFF_TARGET="make handoff-timing" \
	  $(TIMER) flow/handoff/timing.tcl > $(BUILD)/$(1)/handoff/$(2)_$(3).log 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(BUILD)/$(1)/handoff/$(2)_$(3).log | head -5; rm -f $$@; exit 1; }
	@grep '^HANDOFF-TIMING' $(BUILD)/$(1)/handoff/$(2)_$(3).log
endef

HANDOFF_LANE_TIMING = $(LANE)/final.v $(LANE)/final.spef $(LANE_SDC)
HANDOFF_LANE_ENVIRONMENT = NETLIST=$(LANE)/final.v SPEF=$(LANE)/final.spef PORT_GROUPS="$(HANDOFF_LANE_GROUPS)"
HANDOFF_TOP_TIMING = $(TOP)/final.v $(TOP)/final.spef $(TOP_SDC) $(LANE)/vrf_lane.lef
HANDOFF_TOP_ENVIRONMENT = NETLIST=$(TOP)/final.v SPEF=$(TOP)/final.spef LANE_VIEWS=$(LANE) PORT_GROUPS="$(HANDOFF_TOP_GROUPS)"
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_report,vrf_lane,$(mode),setup,SS,$(HANDOFF_LANE_TIMING),$(HANDOFF_LANE_ENVIRONMENT))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_report,vrf_lane,$(mode),hold,FF,$(HANDOFF_LANE_TIMING),$(HANDOFF_LANE_ENVIRONMENT))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_report,vrf,$(mode),setup,SS,\
  $(HANDOFF_TOP_TIMING) $(LANE)/vrf_lane_SS.lib,$(HANDOFF_TOP_ENVIRONMENT))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_report,vrf,$(mode),hold,FF,\
  $(HANDOFF_TOP_TIMING) $(LANE)/vrf_lane_FF.lib,$(HANDOFF_TOP_ENVIRONMENT))))

# Flat timing
#
# scripts/flat_timing.tcl runs in the router's session, as make flat-timing
# runs it, on the handed-off netlists and parasitics in a folder of its own. It
# ends in an error when a figure is over its limit, and its log is kept then,
# because the report carries that verdict.
HANDOFF_FLAT = $(TOP)/handoff/flat
HANDOFF_FLAT_INPUTS = $(FLAT_TIMING_INPUTS) scripts/flat_timing.tcl flow/common/asap7.tcl flow/common/timing.tcl $(TOP_SDC)
HANDOFF_FLAT_LAYOUT = TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef LANE_NETLIST=$(LANE)/final.v \
  LANE_SPEF=$(LANE)/final.spef

$(TOP)/handoff/flat.inputs.md5: handoff-force $(HANDOFF_FLAT_INPUTS)
	@mkdir -p $(@D)
	@{ $(PNR_VERSION); md5sum $(HANDOFF_FLAT_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_FLAT)/flat_timing.log: $(TOP)/handoff/flat.inputs.md5
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(HANDOFF_FLAT_LAYOUT) REPORTS=$(@D)/reports $(PNR) scripts/flat_timing.tcl > $@.new 2>&1 || \
	  grep -q '^FLAT-TIMING FAIL' $@.new || { grep -E '^(Error|\[ERROR)' $@.new | head -5; exit 1; }
	@mv $@.new $@

# A flat run whose summary lost its last scene must fail.
$(HANDOFF_CASES)/flat_cut_scene.done: flow/handoff/flat.tcl flow/handoff/header.tcl tests/cases/handoff_flat_cut_scene.sh \
  $(HANDOFF_FLAT)/flat_timing.log
	@mkdir -p $(@D)
	@rm -f $@
	@$(HANDOFF_FLAT_LAYOUT) bash tests/cases/handoff_flat_cut_scene.sh $(HANDOFF_FLAT) $(HANDOFF_CASES)/flat_cut_scene "$(TIMER)"
	@touch $@

$(HANDOFF)/vrf/vrf_flat_timing.rpt: $(HANDOFF_FLAT)/flat_timing.log flow/handoff/flat.tcl flow/handoff/header.tcl \
  | $(HANDOFF_CASES)/flat_cut_scene.done
	@mkdir -p $(@D)
	@rm -f $@
	@$(HANDOFF_FLAT_LAYOUT) FLAT_DIR=$(HANDOFF_FLAT)/reports FLAT_LOG=$< REPORT=$@ HANDOFF_TARGET="make handoff-timing" \
	  $(TIMER) flow/handoff/flat.tcl > $(TOP)/handoff/flat_report.log 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(TOP)/handoff/flat_report.log | head -5; rm -f $@; exit 1; }
	@grep '^HANDOFF-FLAT' $(TOP)/handoff/flat_report.log

# Scan map
#
# scripts/scan_map.tcl traces the routed lane and top in a folder of its own.
# The CSV is linked into the top's hand-off folder as it is, for the test
# team's tools, and the table gets the reports' header lines as comments.
HANDOFF_SCAN_MAP = $(TOP)/handoff/scan_map
HANDOFF_SCAN_INPUTS = $(LANE)/final.def $(TOP)/final.def $(LANE)/vrf_lane.lef scripts/scan_map.tcl flow/common/asap7.tcl

$(TOP)/handoff/scan_map.inputs.md5: handoff-force $(HANDOFF_SCAN_INPUTS)
	@mkdir -p $(@D)
	@{ openroad -version; md5sum $(HANDOFF_SCAN_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/vrf/vrf_scan_map.csv: $(TOP)/handoff/scan_map.inputs.md5
	@mkdir -p $(@D) $(HANDOFF_SCAN_MAP)
	@rm -f $@ $(HANDOFF)/vrf/vrf_scan_map.rst
	@LANE_DEF=$(LANE)/final.def TOP_DEF=$(TOP)/final.def LANE_LEF=$(LANE)/vrf_lane.lef MAP_DIR=$(HANDOFF_SCAN_MAP) \
	  $(TIMER) scripts/scan_map.tcl > $(HANDOFF_SCAN_MAP)/scan_map.log 2>&1 || \
	  { grep -e '^FAIL' -e '^SCAN MAP' $(HANDOFF_SCAN_MAP)/scan_map.log; exit 1; }
	@{ echo ".. vrf phase-to-lane scan map"; echo ".. made by scripts/scan_map.tcl (make handoff)"; \
	  for file in $(LANE)/final.def $(TOP)/final.def; do echo ".. layout $$(realpath $$file) md5 $$(md5sum < $$file | cut -d' ' -f1)"; done; \
	  echo ".. commit $$(git rev-parse --short HEAD 2>/dev/null || echo none)"; echo ".. date $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; cat $(HANDOFF_SCAN_MAP)/scan_map.rst; } > $(HANDOFF)/vrf/vrf_scan_map.rst
	ln $(HANDOFF_SCAN_MAP)/scan_map.csv $@

$(HANDOFF)/vrf/vrf_scan_map.rst: $(HANDOFF)/vrf/vrf_scan_map.csv

# IR reports
#
# They take sign-off's own power and ir figures and the shift-ir check's, so
# make signoff builds them after both sign-off runs and make shift-ir. They are
# written again on every call, because that takes seconds, and none is written
# from figures of another layout.
HANDOFF_IR_INPUTS = BUILD=$(BUILD) SHIFT_IR=$(SHIFT_IR) HANDOFF_TARGET="make handoff-ir"

handoff-ir:
	@mkdir -p $(HANDOFF_CASES) $(HANDOFF)/vrf_lane $(HANDOFF)/vrf
	@bash tests/cases/handoff_ir_other_layout.sh $(BUILD) $(HANDOFF_CASES)/ir_other_layout "$(TIMER)"
	@bash tests/cases/handoff_ir_cut_slot.sh $(BUILD) $(SHIFT_IR) $(HANDOFF_CASES)/ir_cut_slot "$(TIMER)"
	@status=0; for level in vrf_lane vrf; do for mode in func shift; do \
	  report=$(HANDOFF)/$$level/$${level}_ir_$$mode.rpt; rm -f $$report; \
	  $(HANDOFF_IR_INPUTS) LEVEL=$$level MODE=$$mode SIGNOFF_DIR=$(BUILD)/signoff/$$level REPORT=$$report \
	    $(TIMER) flow/handoff/ir.tcl > $(HANDOFF_CASES)/ir_$${level}_$$mode.log 2>&1 || \
	    { status=1; rm -f $$report; grep -E '^(Error|\[ERROR)' $(HANDOFF_CASES)/ir_$${level}_$$mode.log | head -5; }; \
	  grep '^HANDOFF-IR' $(HANDOFF_CASES)/ir_$${level}_$$mode.log; \
	done; done; exit $$status
