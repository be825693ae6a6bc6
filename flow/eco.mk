# ECO 1: at-speed capture in the AXI domain, as a change to the routed top
#
# make eco-src    copies of rtl/, tb/ and constraints/ with the patches of eco/ applied, and the design file
#                 that names them (build/eco1/src, build/eco1/design.json)
# make eco-synth  the patched top synthesized as the release's top was
# make eco        the patch on the routed top, the changed nets routed, fill and the final database, netlist,
#                 parasitics and GDS in build/eco1/vrf
# make eco-views  the hand-off views of release 1.2, the ECO's top with the lane, in build/eco1/handoff
#
# build/eco1 is laid out as a build folder of its own: vrf_lane links to the
# release's lane, and vrf holds the ECO's final files beside links to the
# release top's earlier stages. So every check and hand-off target runs on the
# ECO's block with BUILD=build/eco1 (make eco-views).

ECO = $(BUILD)/eco1
ECO_SRC = $(ECO)/src
ECO_TOP = $(ECO)/vrf
ECO_REPORTS = $(ECO)/reports
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN = $(sort $(filter-out tb/README.rst,$(shell find rtl tb constraints -type f 2>/dev/null)))

.PHONY: eco-src eco-synth eco eco-force

# The copies are made again only when a patch or a frozen file changes in
# content. Each stamp is written under a name of its own process first, since
# checks that run side by side each make it.
$(ECO)/src.inputs.md5: eco-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; md5sum $(ECO_PATCHES) $(ECO_FROZEN) design.json > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The copy is made beside the old one and swapped in whole, so that a run
# reading the old copy never sees a half-patched one.
$(ECO)/design.json: $(ECO)/src.inputs.md5
	@rm -rf $(ECO_SRC).new $(ECO_SRC).old
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb constraints $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@if [ -d $(ECO_SRC) ]; then mv $(ECO_SRC) $(ECO_SRC).old; fi
	@mv $(ECO_SRC).new $(ECO_SRC)
	@rm -rf $(ECO_SRC).old
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' design.json > $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco-src: $(ECO)/design.json

# Synthesis
$(ECO)/synth.inputs.md5: eco-force $(ECO)/design.json
	@mkdir -p $(@D)
	@new=$(abspath $@).new.$$$$; { $(ECO_SYNTH_VERSION); cd $(ECO_SRC) && md5sum $(CURDIR)/tools/synth.tcl \
	   constraints/vrf/*.sdc rtl/common/*.sv rtl/top/*.sv rtl/lane/vrf_lane.sv; } > $$new; \
	cd $(CURDIR); if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO)/synth/synth.v: $(ECO)/synth.inputs.md5
	$(call eco_synth,$(ECO_SRC),$(ECO)/synth)

eco-synth: $(ECO)/synth/synth.v

# The changed endpoints and their new cones, from both synthesized netlists
$(ECO)/cones.tcl: $(TOP)/synth.v $(ECO)/synth/synth.v flow/eco/cones.py
	@mkdir -p $(ECO_REPORTS)
	python3 flow/eco/cones.py $(TOP)/synth.v $(ECO)/synth/synth.v $@ > $(ECO_REPORTS)/cones.log || \
	  { cat $(ECO_REPORTS)/cones.log; rm -f $@; exit 1; }
	@head -1 $(ECO_REPORTS)/cones.log

# A stage runs again only when the content of what it reads changes.
# $(call eco_step,NAME,INPUTS,OUTPUT)
define eco_step
$(ECO)/$(1).inputs.md5: eco-force $(2)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { $$(PNR_VERSION); md5sum flow/eco/$(1).tcl $(2); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(3): override THREADS = $(TOP_THREADS)
$(3): $(ECO)/$(1).inputs.md5
	$$(call pnr_stage,flow/eco/$(1).tcl,$(ECO_REPORTS)/$(1)/$(1).log,$(3),BUILD=$(BUILD))
endef

$(eval $(call eco_step,01_patch,$(TOP)/final.odb $(ECO)/cones.tcl flow/common/asap7.tcl,$(ECO)/01_patch.def))
$(eval $(call eco_step,02_route,$(ECO)/01_patch.def $(LANE)/vrf_lane.lef flow/common/asap7.tcl,$(ECO_REPORTS)/02_route/routed.def))

$(ECO_REPORTS)/02_route/spliced.def: $(ECO_REPORTS)/02_route/routed.def flow/eco/splice.py
	python3 flow/eco/splice.py $(ECO)/01_patch.def $< $(ECO_REPORTS)/01_patch/nets.txt $@

$(eval $(call eco_step,03_final,$(ECO_REPORTS)/02_route/spliced.def $(TOP_LANE_VIEWS) $(LANE)/vrf_lane.lef \
  $(LANE)/reports/11_final/tree.rpt $(TOP_EXTRACT) $(TOP_BALANCE) flow/common/clock.tcl flow/common/netlist.tcl \
  $(TOP_TIMED),$(ECO_TOP)/final.odb))

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb

# The ECO's folder as a build folder (flow/eco/link_build.sh)
$(ECO)/links.done: $(ECO_TOP)/final.odb flow/eco/link_build.sh
	bash flow/eco/link_build.sh $(BUILD) $(ECO)
	@touch $@

$(ECO_TOP)/final.gds: $(ECO)/links.done $(LANE)/final.gds $(LANE)/vrf_lane.lef flow/top/11_gds.py
	$(PYTHON_EXE) flow/top/11_gds.py $(ECO_TOP)/final.def $(LANE)/vrf_lane.lef $(LANE)/final.gds $@ \
	  > $(ECO_REPORTS)/11_gds.log 2>&1 || { tail $(ECO_REPORTS)/11_gds.log; exit 1; }

# What changed against the release top, as a report
$(ECO_REPORTS)/compare.rpt: $(ECO_TOP)/final.odb $(TOP)/final.def flow/eco/compare.py
	python3 flow/eco/compare.py $(TOP)/final.def $(ECO_TOP)/final.def $@

eco: $(ECO_TOP)/final.gds $(ECO_REPORTS)/compare.rpt

# Hand-off views of the ECO's block, in build/eco1/handoff. The scan map's
# text takes the capture note from the environment.
ECO_SCAN_NOTE = In capture every lane pair and the top take three clk pulses after scan_en falls. \
After a load the AXI flops take the first and the third, one AXI period apart.

.PHONY: eco-views
eco-views: eco
	CAPTURE_NOTE="$(ECO_SCAN_NOTE)" $(MAKE) handoff BUILD=$(ECO)

# IR reports of release 1.2, in build/eco1/handoff
#
# flow/handoff/ir.tcl takes a level's sign-off run from build/signoff/LEVEL,
# wants the run named after the level, and reads each build/ file that the
# run lists under the folder that it is given. The ECO's run is named
# vrf_eco1 and lists build/eco1/vrf beside the release top's DEF, so its func
# report is made over a view folder, build/eco1/irview, whose links name
# every such file as the run does, with vrf_eco1 standing for the ECO's top.
# The report's title then names vrf_eco1, and it has no "lane run" lines,
# which the script writes for a level named vrf alone. The lane's func
# report and both shift reports are made as make handoff-ir makes them, on
# the ECO's build folder.
ECO_IR_VIEW = $(ECO)/irview
ECO_IR_CASES = $(ECO)/checks/handoff
ECO_IR_INPUTS = SHIFT_IR=$(ECO)/checks/shift_ir HANDOFF_TARGET="make eco-handoff-ir"

.PHONY: eco-handoff-ir
eco-handoff-ir:
	@test -s $(BUILD)/signoff/vrf_eco1/report.json || { echo "eco-handoff-ir: no sign-off run of vrf_eco1 in $(BUILD)/signoff"; exit 1; }
	@test -s $(BUILD)/signoff/vrf_lane/report.json || { echo "eco-handoff-ir: no sign-off run of vrf_lane in $(BUILD)/signoff"; exit 1; }
	@rm -rf $(ECO_IR_VIEW) && mkdir -p $(ECO_IR_VIEW) $(ECO_IR_CASES) $(ECO)/handoff/vrf_lane $(ECO)/handoff/vrf
	@ln -s $(realpath $(ECO)) $(ECO_IR_VIEW)/eco1
	@ln -s $(realpath $(ECO_TOP)) $(ECO_IR_VIEW)/vrf_eco1
	@ln -s $(realpath $(TOP)) $(ECO_IR_VIEW)/vrf
	@ln -s $(realpath $(LANE)) $(ECO_IR_VIEW)/vrf_lane
	@bash tests/cases/eco_ir_other_level.sh $(ECO_IR_VIEW) $(BUILD)/signoff/vrf_eco1 $(ECO_IR_CASES)/eco_ir_other_level "$(TIMER)"
	@status=0; for job in vrf_lane:func:$(ECO_IR_VIEW):vrf_lane:vrf_lane vrf_eco1:func:$(ECO_IR_VIEW):vrf_eco1:vrf \
	    vrf_lane:shift:$(ECO):vrf_lane:vrf_lane vrf:shift:$(ECO):vrf_lane:vrf; do \
	  set -- $$(echo $$job | tr : ' '); level=$$1; mode=$$2; folder=$$3; run=$$4; name=$$5; \
	  report=$(ECO)/handoff/$$name/$${name}_ir_$$mode.rpt; rm -f $$report; \
	  $(ECO_IR_INPUTS) BUILD=$$folder LEVEL=$$level MODE=$$mode SIGNOFF_DIR=$(BUILD)/signoff/$$run REPORT=$$report \
	    $(TIMER) flow/handoff/ir.tcl > $(ECO_IR_CASES)/ir_$${name}_$$mode.log 2>&1 || \
	    { status=1; rm -f $$report; grep -E '^(Error|\[ERROR)' $(ECO_IR_CASES)/ir_$${name}_$$mode.log | head -5; }; \
	  grep '^HANDOFF-IR' $(ECO_IR_CASES)/ir_$${name}_$$mode.log; \
	done; exit $$status
