# lane targets
#
# make lane-floorplan  outline, macros, taps, tracks and pins
# make lane-place      through detailed placement, with the scan chains stitched
# make lane-cts        clock tree, then setup and hold repair at SS and FF
# make lane-route      global route with repair, then detailed route
# make lane-final      fill, final database, netlist and parasitics
# make lane-gds        the lane's GDS
# make lane-abstract   the routed lane's LEF and its Liberty at SS and FF, for the top
# make lane-picture    a picture of the placed lane
# make lane-routed-picture  the picture of the routed lane in doc/images
# make lane-ir-estimate     static drop of the routed lane at 20% activity

LANE = $(BUILD)/vrf_lane
LANE_THREADS ?= 6
LANE_SDC = $(sort $(wildcard constraints/vrf_lane/*.sdc))

.PHONY: lane-floorplan lane-place lane-cts lane-route lane-final lane-gds lane-abstract lane-picture lane-routed-picture lane-ir-estimate lane-force
lane-floorplan: $(LANE)/01_floorplan.odb
lane-place: $(LANE)/06_detail_place.odb
lane-cts: $(LANE)/08_clock_tree.odb
lane-route: $(LANE)/10_detailed_route.odb
lane-final: $(LANE)/final.odb
lane-gds: $(LANE)/final.gds
lane-abstract: $(LANE)/vrf_lane.lef $(LANE)/vrf_lane_SS.lib $(LANE)/vrf_lane_TT.lib $(LANE)/vrf_lane_FF.lib \
  $(LANE)/placement/vrf_lane_SS.lib $(LANE)/placement/vrf_lane_FF.lib
lane-picture: $(LANE)/lane_placed.png
lane-routed-picture: doc/images/lane_routed.png
lane-ir-estimate: $(LANE)/reports/ir_estimate.log

# A step runs again only when the content of what it reads changes: its stamp is rewritten only then.
# $(call lane_step,NAME,SCRIPT,INPUTS,OUTPUT,ENVIRONMENT)
define lane_step
$(LANE)/$(1).inputs.md5: lane-force $(3)
	@mkdir -p $$(@D)
	@{ $$(PNR_VERSION); echo "$(5)"; md5sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): override THREADS = $(LANE_THREADS)
$(4): $(LANE)/$(1).inputs.md5
	$$(call pnr_stage,$(2),$(LANE)/reports/$(1)/$(1).log,$(4),BUILD=$(BUILD) $(5))
endef

# Each stage names the shared procs that it sources, and the timed ones the constraints.
lane_stage = $(call lane_step,$(1),flow/lane/$(1).tcl,$(2),$(LANE)/$(1).odb)
COMMON = flow/common

$(eval $(call lane_stage,01_floorplan,$(LANE)/synth.v $(COMMON)/asap7.tcl $(COMMON)/pins.tcl $(COMMON)/scan.tcl))
$(eval $(call lane_stage,02_power,$(LANE)/01_floorplan.odb $(COMMON)/asap7.tcl))
$(eval $(call lane_stage,03_scan_swap,$(LANE)/02_power.odb $(COMMON)/scan.tcl))
$(eval $(call lane_stage,04_global_place,$(LANE)/03_scan_swap.odb $(COMMON)/asap7.tcl $(COMMON)/pins.tcl $(LANE_SDC)))
$(eval $(call lane_stage,05_scan_stitch,$(LANE)/04_global_place.odb $(COMMON)/pins.tcl $(COMMON)/scan.tcl))
$(eval $(call lane_stage,06_detail_place,$(LANE)/05_scan_stitch.odb $(COMMON)/asap7.tcl $(COMMON)/pins.tcl \
  $(COMMON)/timing.tcl $(LANE_SDC)))
$(eval $(call lane_stage,08_clock_tree,$(LANE)/06_detail_place.odb $(COMMON)/asap7.tcl $(COMMON)/timing.tcl \
  $(COMMON)/clock.tcl $(LANE_SDC)))
$(eval $(call lane_stage,09_global_route,$(LANE)/08_clock_tree.odb $(COMMON)/asap7.tcl $(COMMON)/timing.tcl $(LANE_SDC)))
$(eval $(call lane_stage,10_detailed_route,$(LANE)/09_global_route.odb $(COMMON)/asap7.tcl $(COMMON)/timing.tcl \
  $(LANE_SDC)))
$(eval $(call lane_step,11_final,flow/lane/11_final.tcl,$(LANE)/10_detailed_route.odb $(COMMON)/asap7.tcl \
  $(COMMON)/clock.tcl $(COMMON)/netlist.tcl $(COMMON)/parasitics.tcl $(COMMON)/extract.tcl \
  $(COMMON)/timing.tcl $(LANE_SDC),$(LANE)/final.odb))

# GDS from the final DEF and the kit's cell layouts
$(LANE)/final.gds: $(LANE)/final.odb flow/lane/12_gds.py
	$(PYTHON_EXE) flow/lane/12_gds.py $(LANE)/final.def $@ > $(LANE)/reports/12_gds.log 2>&1 || { tail $(LANE)/reports/12_gds.log; exit 1; }

# Views for the top, from the routed lane. Each corner is written in a session
# of its own, from the functional constraints without the port drivers.
$(LANE)/views/func.sdc: constraints/vrf_lane/func.sdc constraints/vrf_lane/lane.sdc
	@mkdir -p $(@D)
	cp constraints/vrf_lane/func.sdc $@
	sed '/set_driving_cell/d' constraints/vrf_lane/lane.sdc > $(@D)/lane.sdc

$(LANE)/views/lane.sdc: $(LANE)/views/func.sdc

$(eval $(call lane_step,14_abstract_lef,flow/lane/14_abstract_lef.tcl,$(LANE)/final.odb,$(LANE)/vrf_lane.lef))
$(foreach corner,SS TT FF,$(eval $(call lane_step,14_abstract_$(corner),flow/lane/14_abstract_lib.tcl,\
  $(LANE)/final.odb $(LANE)/final.spef $(LANE)/views/func.sdc $(LANE)/views/lane.sdc $(COMMON)/asap7.tcl,$(LANE)/vrf_lane_$(corner).lib,\
  CORNER=$(corner) SPEF=$(LANE)/final.spef VIEW=$(LANE)/vrf_lane_$(corner).lib)))

# Views on the router's own extraction, which the top's placement and routing
# stages read (runs/top-fourth-pass.rst)
$(foreach corner,SS FF,$(eval $(call lane_step,14_placement_$(corner),flow/lane/14_abstract_lib.tcl,\
  $(LANE)/final.odb $(LANE)/router.spef $(LANE)/views/func.sdc $(LANE)/views/lane.sdc $(COMMON)/asap7.tcl,\
  $(LANE)/placement/vrf_lane_$(corner).lib,CORNER=$(corner) SPEF=$(LANE)/router.spef VIEW=$(LANE)/placement/vrf_lane_$(corner).lib)))

$(LANE)/lane_placed.png: $(LANE)/06_detail_place.def flow/lane/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) $(TIMER) flow/lane/picture.tcl > $(LANE)/reports/picture.log 2>&1

$(LANE)/lane_routed.png: $(LANE)/final.def flow/lane/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) $(TIMER) flow/lane/picture_routed.tcl > $(LANE)/reports/picture_routed.log 2>&1

$(LANE)/reports/ir_estimate.log: $(LANE)/final.def $(LANE)/final.spef flow/lane/ir_estimate.tcl
	BUILD=$(BUILD) $(TIMER) flow/lane/ir_estimate.tcl > $@.new 2>&1 || { tail $@.new; exit 1; }
	mv $@.new $@
	grep -A9 'IR report' $@

doc/images/lane_routed.png: $(LANE)/lane_routed.png
	convert $< -resize 360x -colors 64 PNG8:$@

$(LANE)/06_detail_place.def: $(LANE)/06_detail_place.odb
$(LANE)/final.def $(LANE)/final.spef $(LANE)/router.spef $(LANE)/final.v $(LANE)/reports/11_final/tree.rpt: $(LANE)/final.odb

