# top targets
#
# make top-floorplan  die, lanes, taps, tracks, pins, port buffers and power grid
# make top-place      through detailed placement, with the top's scan chains stitched
# make top-picture    a picture of the placed top
# make top-cts        clock trunk and trees, then setup and hold repair at SS and FF
# make top-route      global route with repair, then detailed route
# make top-eco        hold repair of the scan inputs on the routed, extracted top
# make top-final      fill, final database, netlist and parasitics
# make top-gds        the top's GDS with the lanes' GDS merged
# make top-routed-picture  the picture of the routed top in doc/images

TOP = $(BUILD)/vrf
TOP_THREADS ?= 12
TOP_SDC = $(sort $(wildcard constraints/vrf/*.sdc))
# The placement and routing stages read the lane's views on the router's own
# extraction, the repair stage, the final stage and the hand-off those on the
# extraction that sign-off runs (runs/top-fourth-pass.rst).
TOP_LANE_SS = $(LANE)/vrf_lane.lef $(LANE)/placement/vrf_lane_SS.lib
TOP_LANE_PLACEMENT = $(LANE)/placement/vrf_lane_SS.lib $(LANE)/placement/vrf_lane_FF.lib
TOP_LANE_VIEWS = $(LANE)/vrf_lane_SS.lib $(LANE)/vrf_lane_FF.lib
TOP_TIMED = flow/common/asap7.tcl flow/common/timing.tcl $(TOP_SDC)
TOP_EXTRACT = flow/common/parasitics.tcl flow/common/extract.tcl
TOP_BALANCE = flow/common/trunk.tcl flow/top/balance.tcl

.PHONY: top-floorplan top-place top-picture top-cts top-route top-eco top-final top-gds top-routed-picture top-force
top-floorplan: $(TOP)/02_power.odb
top-place: $(TOP)/06_detail_place.odb
top-picture: $(TOP)/top_placed.png
top-cts: $(TOP)/07_clock_tree.odb
top-route: $(TOP)/09_detailed_route.odb
top-eco: $(TOP)/09_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-routed-picture: doc/images/top_routed.png

# A step runs again only when the content of what it reads changes: its stamp is rewritten only then.
# An environment setting that a step reads, if any, joins its stamp.
# $(call top_step,NAME,INPUTS[,ENVIRONMENT])
define top_step
$(TOP)/$(1).inputs.md5: top-force $(2)
	@mkdir -p $$(@D)
	@{ $$(PNR_VERSION); $(if $(strip $(3)),echo "$(strip $(3))";) md5sum flow/top/$(1).tcl $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP)/$(1).odb: override THREADS = $(TOP_THREADS)
$(TOP)/$(1).odb: $(TOP)/$(1).inputs.md5
	$$(call pnr_stage,flow/top/$(1).tcl,$(TOP)/reports/$(1)/$(1).log,$(TOP)/$(1).odb,BUILD=$(BUILD) $(strip $(3)))
endef

# The trunk's wire width (flow/top/07_clock_tree.tcl), which release 1.3 sets
TOP_TRUNK_WIDTH ?=

$(eval $(call top_step,01_floorplan,$(TOP)/synth.v $(TOP_LANE_SS) flow/common/asap7.tcl flow/common/pins.tcl $(TOP_SDC)))
$(eval $(call top_step,02_power,$(TOP)/01_floorplan.odb $(LANE)/placement/vrf_lane_SS.lib flow/common/asap7.tcl))
$(eval $(call top_step,03_scan_swap,$(TOP)/02_power.odb flow/common/scan.tcl))
$(eval $(call top_step,04_global_place,$(TOP)/03_scan_swap.odb $(LANE)/placement/vrf_lane_SS.lib flow/common/asap7.tcl $(TOP_SDC)))
$(eval $(call top_step,05_scan_stitch,$(TOP)/04_global_place.odb flow/common/pins.tcl flow/common/scan.tcl))
$(eval $(call top_step,06_detail_place,$(TOP)/05_scan_stitch.odb $(LANE)/placement/vrf_lane_SS.lib flow/common/asap7.tcl \
  flow/common/timing.tcl $(TOP_SDC)))

# The tree reads the routed lane's own mean clock arrival from its final report.
$(eval $(call top_step,07_clock_tree,$(TOP)/06_detail_place.odb $(TOP_LANE_PLACEMENT) $(LANE)/reports/11_final/tree.rpt \
  flow/common/pins.tcl flow/common/clock.tcl flow/common/trunk.tcl flow/top/band.tcl tools/pnr_hooks.tcl $(TOP_TIMED),\
  $(if $(TOP_TRUNK_WIDTH),TOP_TRUNK_WIDTH=$(TOP_TRUNK_WIDTH))))
$(eval $(call top_step,08_global_route,$(TOP)/07_clock_tree.odb $(TOP_LANE_PLACEMENT) flow/top/band.tcl $(TOP_TIMED)))
$(eval $(call top_step,09_detailed_route,$(TOP)/08_global_route.odb $(TOP_LANE_PLACEMENT) $(TOP_TIMED)))
$(eval $(call top_step,09_eco,$(TOP)/09_detailed_route.odb $(TOP)/09_detailed_route.def $(TOP_LANE_VIEWS) $(LANE)/vrf_lane.lef \
  $(LANE)/reports/11_final/tree.rpt flow/top/band.tcl flow/common/pins.tcl $(TOP_BALANCE) $(TOP_EXTRACT) $(TOP_TIMED)))

$(TOP)/09_detailed_route.def: $(TOP)/09_detailed_route.odb

# The final stage writes final.odb, not 10_final.odb.
$(TOP)/10_final.inputs.md5: top-force $(TOP)/09_eco.odb $(TOP_LANE_VIEWS) $(LANE)/vrf_lane.lef $(TOP_EXTRACT) flow/common/netlist.tcl \
  $(LANE)/reports/11_final/tree.rpt $(TOP_BALANCE) \
  flow/common/clock.tcl $(TOP_TIMED)
	@mkdir -p $(@D)
	@{ $(PNR_VERSION); md5sum flow/top/10_final.tcl $(filter-out top-force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/final.odb: override THREADS = $(TOP_THREADS)
$(TOP)/final.odb: $(TOP)/10_final.inputs.md5
	$(call pnr_stage,flow/top/10_final.tcl,$(TOP)/reports/10_final/10_final.log,$(TOP)/final.odb,BUILD=$(BUILD))

$(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v: $(TOP)/final.odb

# GDS: the top's cells from the kit, each lane as its own routed GDS under one cell
$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds $(LANE)/vrf_lane.lef flow/top/11_gds.py
	$(PYTHON_EXE) flow/top/11_gds.py $(TOP)/final.def $(LANE)/vrf_lane.lef $(LANE)/final.gds $@ \
	  > $(TOP)/reports/11_gds.log 2>&1 || { tail $(TOP)/reports/11_gds.log; exit 1; }

$(TOP)/top_routed.png: $(TOP)/final.def $(LANE)/vrf_lane.lef flow/top/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) $(TIMER) flow/top/picture_routed.tcl > $(TOP)/reports/picture_routed.log 2>&1

doc/images/top_routed.png: $(TOP)/top_routed.png
	convert $< -resize 900x -colors 64 PNG8:$@

$(TOP)/06_detail_place.def: $(TOP)/06_detail_place.odb

$(TOP)/top_placed.png: $(TOP)/06_detail_place.def $(LANE)/vrf_lane.lef flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) $(TIMER) flow/top/picture.tcl > $(TOP)/reports/picture.log 2>&1
	convert $(TOP)/top_placed_full.png -resize 1200x -colors 64 $@

# Flat timing of the block, lanes as their routed netlists and parasitics under the top. It must first
# refuse a top whose lane 7 clock is late.
FLAT_TIMING = $(BUILD)/checks/flat_timing
FLAT_TIMING_INPUTS = $(TOP)/final.v $(TOP)/final.spef $(LANE)/final.v $(LANE)/final.spef

.PHONY: flat-timing
flat-timing: override THREADS = $(TOP_THREADS)
flat-timing: $(TOP)/final.odb $(LANE)/final.spef
	@mkdir -p $(FLAT_TIMING)
	@bash tests/cases/flat_timing_late_lane.sh $(FLAT_TIMING_INPUTS) $(FLAT_TIMING)/late_lane $(PNR)
	@status=0; TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef LANE_NETLIST=$(LANE)/final.v \
	  LANE_SPEF=$(LANE)/final.spef REPORTS=$(FLAT_TIMING)/design $(PNR) scripts/flat_timing.tcl \
	  > $(FLAT_TIMING)/flat_timing.log 2>&1 || status=$$?; \
	grep '^FLAT-TIMING' $(FLAT_TIMING)/flat_timing.log; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(FLAT_TIMING)/flat_timing.log | head -5; exit 1; fi
