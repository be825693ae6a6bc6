# checks targets
#
# make ci               what every landing runs (scripts/ci.sh)
# make signoff          every level to GDS with its views, both sign-off runs and the own checks
#                       (scripts/signoff.sh); STEPS="x-check vt-check" runs only those steps
# make floorplan-check  floorplan and scan targets of the placed lane
# make placement-check  legal placement of the routed lane and top, read from their DEFs

.PHONY: ci signoff floorplan-check placement-check
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) bash scripts/ci.sh

signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) STEPS="$(STEPS)" bash scripts/signoff.sh

floorplan-check: $(BUILD)/vrf_lane/06_detail_place.def
	LEVEL=vrf_lane DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl
	bash tests/cases/floorplan_bad_orientation.sh $< $(BUILD)/checks

# The router's own placement check, in place of sign-off's, which stops on the
# top's rows (signoff/pending). A top with one cell half a site off must fail.
placement-check: $(BUILD)/vrf_lane/final.def $(BUILD)/vrf/final.def $(BUILD)/vrf_lane/vrf_lane.lef
	@mkdir -p $(BUILD)/checks
	bash tests/cases/placement_half_site.sh $(BUILD)/vrf/final.def $(BUILD)/vrf_lane/vrf_lane.lef $(BUILD)/checks/placement $(PNR)
	LEVEL=vrf_lane DEF=$(BUILD)/vrf_lane/final.def $(PNR) scripts/check_placement.tcl > $(BUILD)/checks/placement_lane.log 2>&1 || { tail -5 $(BUILD)/checks/placement_lane.log; exit 1; }
	@tail -1 $(BUILD)/checks/placement_lane.log
	LEVEL=vrf DEF=$(BUILD)/vrf/final.def LANE_LEF=$(BUILD)/vrf_lane/vrf_lane.lef $(PNR) scripts/check_placement.tcl > $(BUILD)/checks/placement_top.log 2>&1 || { tail -5 $(BUILD)/checks/placement_top.log; exit 1; }
	@tail -1 $(BUILD)/checks/placement_top.log
