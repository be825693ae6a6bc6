# Release 1.3: four repairs of release 1.2
#
# make eco2-src        copies of ECO 1's sources with the patches of eco/eco2/ applied, and the design
#                      files that name them (build/eco2/src, build/eco2/design.json and designs/)
# make eco2            the lane and the top of release 1.3, laid out again by their own flows from the
#                      patched sources, with their views and GDS, in build/eco2/vrf_lane and build/eco2/vrf
# make eco2-picture    the picture of release 1.3's routed top in doc/images/top_routed_1_3.png
# make eco2-top-patch  the top's repair as a change to ECO 1's routed database instead, which missed
#                      timing and is kept for the record (record eco2), in build/eco2/top_eco
# make eco2-views      the hand-off views of release 1.3, in build/eco2/handoff
# make eco2-CHECK      the own check CHECK (x-check, flat-timing and the others of ECO2_CHECKS) on release
#                      1.3's block
# make eco2-handoff-ir the IR reports of release 1.3, from its sign-off runs in build/signoff
#
# Both levels run in a tree of links, build/eco2/tree, whose rtl/, tb/ and
# constraints/ are the copy's and everything else the project's, so every
# stage keeps its stamp and report under BUILD=build/eco2.

ECO2 = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_TOP_WORK = $(ECO2)/top_eco
ECO2_TOP_PATCHED = $(ECO2_TOP_WORK)/vrf
ECO2_LANE = $(ECO2)/vrf_lane
ECO2_TOP = $(ECO2)/vrf
ECO2_CONES = python3 flow/eco/cones.py --patterns 262144 --biased --shallow --substitute --outputs --gate-clocks \
  --reuse-old-cones

# The top's constraints of the copy, which add the AXI outputs' reset path to the frozen ones
ECO2_SDC = $(addprefix $(ECO2_SRC)/constraints/vrf/,capture.sdc clock_unit.sdc core_ports.sdc environment.sdc \
  func.sdc resets.sdc shift.sdc)
$(ECO2_SDC): $(ECO2)/design.json ;

.PHONY: eco2-src eco2-synth eco2-lane eco2-top eco2 eco2-picture eco2-top-patch eco2-force

# Sources: ECO 1's copy, then the patches of eco/eco2 in order
$(ECO2)/src.inputs.md5: eco2-force $(ECO)/design.json
	@mkdir -p $(@D)
	@new=$@.new.$$$$; md5sum $(ECO2_PATCHES) $(ECO)/src.inputs.md5 designs/vrf_lane.json > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO2)/design.json: $(ECO2)/src.inputs.md5
	@rm -rf $(ECO2_SRC).new $(ECO2_SRC).old
	@mkdir -p $(ECO2_SRC).new
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO2_SRC).new/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO2_SRC).new < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@if [ -d $(ECO2_SRC) ]; then mv $(ECO2_SRC) $(ECO2_SRC).old; fi
	@mv $(ECO2_SRC).new $(ECO2_SRC)
	@rm -rf $(ECO2_SRC).old
	@mkdir -p $(ECO2)/designs
	sed $(ECO2_DESIGN_EDITS) designs/vrf_lane.json > $(ECO2)/designs/vrf_lane.json
	sed $(ECO2_DESIGN_EDITS) design.json > $@
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

eco2-src: $(ECO2)/design.json

# The design files name the copy's sources, and sign-off's bench takes the
# new runs behind the runs they extend, within its twelve. capture_cold sets
# a power-up state through the kit's own cell model, which sign-off's builds
# do not use, so it runs in make eco2-bench alone.
ECO2_DESIGN_EDITS = -e 's\#"rtl/\#"$(ECO2_SRC)/rtl/\#' -e 's\#"tb/\#"$(ECO2_SRC)/tb/\#' \
  -e 's/"+test=masked"/"+test=masked,mask_credit"/' -e 's/"+test=core_reset"/"+test=core_reset,reset_edges"/' \
  -e 's/"+test=both_resets,capture"/"+test=both_resets,capture,shift_round"/'

# Synthesis of both levels
define eco2_synth
$(ECO2)/synth_$(1).inputs.md5: eco2-force $(ECO2)/design.json
	@mkdir -p $$(@D)
	@new=$$(abspath $$@).new.$$$$$$$$; { $$(ECO_SYNTH_VERSION); cd $$(ECO2_SRC) && md5sum $$(CURDIR)/tools/synth.tcl \
	   constraints/$(1)/*.sdc rtl/common/*.sv $(2); } > $$$$new; \
	cd $$(CURDIR); if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(ECO2)/synth_$(1)/synth.v: $(ECO2)/synth_$(1).inputs.md5
	$$(call eco_synth_level,$(1),$$(ECO2_SRC),$$(ECO2)/synth_$(1))
endef

$(eval $(call eco2_synth,vrf,rtl/top/*.sv rtl/lane/vrf_lane.sv))

eco2-synth: $(ECO2)/synth_vrf/synth.v

# The tree of links
ECO2_TREE = $(ECO2)/tree
ECO2_TREE_LINKS = Makefile flow tools scripts tests model designs design.json signoff eco

$(ECO2_TREE)/links.done: $(ECO2)/design.json
	@rm -rf $(ECO2_TREE) && mkdir -p $(ECO2_TREE)
	@for name in $(ECO2_TREE_LINKS); do ln -s $(CURDIR)/$$name $(ECO2_TREE)/$$name; done
	@for name in rtl tb constraints; do ln -s $(abspath $(ECO2_SRC))/$$name $(ECO2_TREE)/$$name; done
	@touch $@

# Release 1.3's top draws its clock trunk at 0.16 um, a width of the M6 and
# M7 width tables, which the doubled width of releases 1.1 and 1.2 was not
# (flow/top/07_clock_tree.tcl, record eco2).
ECO2_TRUNK_WIDTH = 0.16
eco2_tree_make = $(MAKE) --no-print-directory -C $(ECO2_TREE) BUILD=$(abspath $(ECO2)) LANE_THREADS=$(LANE_THREADS) \
  TOP_THREADS=$(TOP_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) TOP_TRUNK_WIDTH=$(ECO2_TRUNK_WIDTH)

eco2-lane: $(ECO2_TREE)/links.done
	$(eco2_tree_make) lane-gds lane-abstract

eco2-top: eco2-lane
	$(eco2_tree_make) top-gds

# The picture of release 1.3's routed top, in doc/images
eco2-picture: eco2-top
	$(eco2_tree_make) $(abspath $(ECO2_TOP))/top_routed.png
	convert $(ECO2_TOP)/top_routed.png -resize 900x -colors 64 PNG8:doc/images/top_routed_1_3.png

ECO2_LANE_VIEWS = $(ECO2_LANE)/vrf_lane.lef $(ECO2_LANE)/vrf_lane_SS.lib $(ECO2_LANE)/vrf_lane_TT.lib \
  $(ECO2_LANE)/vrf_lane_FF.lib

# The top's stages read these by content, so the lane's own make decides
# whether they change.
$(ECO2_LANE_VIEWS) $(ECO2_LANE)/final.gds $(ECO2_LANE)/final.def $(ECO2_LANE)/reports/11_final/tree.rpt: eco2-lane

# The attempt on ECO 1's routed top: the changed endpoints and their new
# cones, against the netlist that ECO 1's database was made from
$(ECO2_TOP_WORK)/cones.tcl: $(ECO)/synth/synth.v $(ECO_TOP)/final.def $(ECO2)/synth_vrf/synth.v flow/eco/cones.py
	@mkdir -p $(@D)/reports
	$(ECO2_CONES) --database $(ECO_TOP)/final.def $(ECO)/synth/synth.v $(ECO2)/synth_vrf/synth.v $@ > $(@D)/reports/cones.log || \
	  { cat $(@D)/reports/cones.log; rm -f $@; exit 1; }
	@head -1 $(@D)/reports/cones.log

# A stage runs again only when the content of what it reads changes.
# $(call eco2_step,NAME,SCRIPT,INPUTS,OUTPUT,THREADS,ENVIRONMENT)
define eco2_step
$(ECO2)/$(1).inputs.md5: eco2-force $(3)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { $$(PNR_VERSION); echo "$(6)"; md5sum $(2) $(3); } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(4): override THREADS = $(5)
$(4): $(ECO2)/$(1).inputs.md5
	$$(call pnr_stage,$(2),$(ECO2)/reports/$(1)/$(1).log,$(4),BUILD=$(BUILD) $(6))
endef

# Top: patch on ECO 1's final database, route, splice, final stage with the new lane's views
ECO2_TOP_ENV = ECO_DIR=$(ECO2_TOP_WORK) ECO_BASE=$(ECO_TOP)/final.odb ECO_PREFIX=eco2
$(eval $(call eco2_step,top_patch,flow/eco/01_patch.tcl,$(ECO_TOP)/final.odb $(ECO2_TOP_WORK)/cones.tcl flow/common/asap7.tcl,\
  $(ECO2_TOP_WORK)/01_patch.def,$(TOP_THREADS),$(ECO2_TOP_ENV)))
$(ECO2_TOP_WORK)/01_patch.odb: $(ECO2_TOP_WORK)/01_patch.def

# The new cones are sized and buffered before routing (flow/eco/01_repair.tcl).
$(eval $(call eco2_step,top_repair,flow/eco/01_repair.tcl,$(ECO2_TOP_WORK)/01_patch.odb $(ECO2_LANE)/vrf_lane_SS.lib \
  flow/common/asap7.tcl flow/common/timing.tcl $(ECO2_SDC),$(ECO2_TOP_WORK)/01_repair.def,$(TOP_THREADS),\
  ECO_DIR=$(ECO2_TOP_WORK) ECO_LANE=$(ECO2_LANE) ECO_PREFIX=eco2 ECO_SDC=$(ECO2_SRC)/constraints/vrf))
$(eval $(call eco2_step,top_route,flow/eco/02_route.tcl,$(ECO2_TOP_WORK)/01_repair.def $(ECO2_LANE)/vrf_lane.lef \
  flow/common/asap7.tcl,$(ECO2_TOP_WORK)/reports/02_route/routed.def,$(TOP_THREADS),\
  ECO_DIR=$(ECO2_TOP_WORK) ECO_LEF=$(ECO2_LANE)/vrf_lane.lef ECO_RIPUP=0.5 ECO_STAGE=01_repair))

$(ECO2_TOP_WORK)/reports/02_route/spliced.def: $(ECO2_TOP_WORK)/reports/02_route/routed.def flow/eco/splice.py
	python3 flow/eco/splice.py $(ECO2_TOP_WORK)/01_repair.def $< $(ECO2_TOP_WORK)/reports/02_route/nets.txt $@

$(eval $(call eco2_step,top_final,flow/eco/03_final.tcl,$(ECO2_TOP_WORK)/reports/02_route/spliced.def $(ECO2_LANE_VIEWS) \
  $(ECO2_LANE)/reports/11_final/tree.rpt $(TOP_EXTRACT) $(TOP_BALANCE) flow/common/clock.tcl flow/common/netlist.tcl \
  $(ECO2_SDC),$(ECO2_TOP_PATCHED)/final.odb,$(TOP_THREADS),ECO_DIR=$(ECO2_TOP_WORK) ECO_TOP=$(ECO2_TOP_PATCHED) \
  ECO_LANE=$(ECO2_LANE) ECO_SDC=$(ECO2_SRC)/constraints/vrf))

$(ECO2_TOP_PATCHED)/final.def: $(ECO2_TOP_PATCHED)/final.odb

# What the attempt changed against release 1.2's top
$(ECO2_TOP_WORK)/reports/compare.rpt: $(ECO2_TOP_PATCHED)/final.odb $(ECO_TOP)/final.def flow/eco/compare.py
	python3 flow/eco/compare.py $(ECO_TOP)/final.def $(ECO2_TOP_PATCHED)/final.def $@

eco2-top-patch: $(ECO2_TOP_WORK)/reports/compare.rpt

eco2: eco2-top

# Hand-off views of release 1.3, in build/eco2/handoff, made in the tree. The
# scan map's text takes the capture note of release 1.2, whose capture release
# 1.3 keeps.
.PHONY: eco2-views eco2-handoff-ir
eco2-views: eco2
	CAPTURE_NOTE="$(ECO_SCAN_NOTE)" $(eco2_tree_make) handoff

# The project's own checks on release 1.3's block: each target of the same
# name without the prefix, run in the tree on build/eco2.
ECO2_CHECKS = x-check vt-check scan-map scan-sim-lane scan-sim-top floorplan-check placement-check shift-ir \
  lane-ir-estimate flat-timing
.PHONY: $(addprefix eco2-,$(ECO2_CHECKS))
$(addprefix eco2-,$(ECO2_CHECKS)): eco2-%: $(ECO2_TREE)/links.done
	$(eco2_tree_make) $*

# IR reports of release 1.3, in build/eco2/handoff
#
# As for release 1.2 (eco-handoff-ir above): flow/handoff/ir.tcl wants a run
# named after the level and reads each build/ file that the run lists under
# the folder that it is given. Release 1.3's runs are named vrf_lane_eco2 and
# vrf_eco2, and list files of build/eco2, ECO 1's top DEF, the release
# lane's DEF (their [frozen] starts) and, for the top, the lane's sign-off
# report that its [[macro]] names, so the func reports are made over a view
# folder, build/eco2/irview, whose links name every such file as the runs do.
# The top's report is titled vrf_eco2 and has no "lane run" lines; the lane's
# own func report gives them. The shift reports are made on build/eco2, from
# the shift-ir check that eco2-shift-ir runs there.
ECO2_IR_VIEW = $(ECO2)/irview
ECO2_IR_CASES = $(ECO2)/checks/handoff
ECO2_IR_INPUTS = SHIFT_IR=$(ECO2)/checks/shift_ir HANDOFF_TARGET="make eco2-handoff-ir"

eco2-handoff-ir:
	@test -s $(BUILD)/signoff/vrf_eco2/report.json || { echo "eco2-handoff-ir: no sign-off run of vrf_eco2 in $(BUILD)/signoff"; exit 1; }
	@test -s $(BUILD)/signoff/vrf_lane_eco2/report.json || \
	  { echo "eco2-handoff-ir: no sign-off run of vrf_lane_eco2 in $(BUILD)/signoff"; exit 1; }
	@rm -rf $(ECO2_IR_VIEW) && mkdir -p $(ECO2_IR_VIEW) $(ECO2_IR_CASES) $(ECO2)/handoff/vrf_lane $(ECO2)/handoff/vrf
	@ln -s $(realpath $(ECO2)) $(ECO2_IR_VIEW)/eco2
	@ln -s $(realpath $(ECO)) $(ECO2_IR_VIEW)/eco1
	@ln -s $(realpath $(LANE)) $(ECO2_IR_VIEW)/vrf_lane
	@ln -s $(realpath $(ECO2_TOP)) $(ECO2_IR_VIEW)/vrf_eco2
	@ln -s $(realpath $(ECO2_LANE)) $(ECO2_IR_VIEW)/vrf_lane_eco2
	@ln -s $(realpath $(BUILD)/signoff) $(ECO2_IR_VIEW)/signoff
	@bash tests/cases/eco_ir_other_level.sh $(ECO2_IR_VIEW) $(BUILD)/signoff/vrf_eco2 $(ECO2_IR_CASES)/eco_ir_other_level \
	  "$(TIMER)" vrf_eco2
	@status=0; for job in vrf_lane_eco2:func:$(ECO2_IR_VIEW):vrf_lane_eco2:vrf_lane \
	    vrf_eco2:func:$(ECO2_IR_VIEW):vrf_eco2:vrf vrf_lane:shift:$(ECO2):vrf_lane:vrf_lane vrf:shift:$(ECO2):vrf_lane:vrf; do \
	  set -- $$(echo $$job | tr : ' '); level=$$1; mode=$$2; folder=$$3; run=$$4; name=$$5; \
	  report=$(ECO2)/handoff/$$name/$${name}_ir_$$mode.rpt; rm -f $$report; \
	  $(ECO2_IR_INPUTS) BUILD=$$folder LEVEL=$$level MODE=$$mode SIGNOFF_DIR=$(BUILD)/signoff/$$run REPORT=$$report \
	    $(TIMER) flow/handoff/ir.tcl > $(ECO2_IR_CASES)/ir_$${name}_$$mode.log 2>&1 || \
	    { status=1; rm -f $$report; grep -E '^(Error|\[ERROR)' $(ECO2_IR_CASES)/ir_$${name}_$$mode.log | head -5; }; \
	  grep '^HANDOFF-IR' $(ECO2_IR_CASES)/ir_$${name}_$$mode.log; \
	done; exit $$status
