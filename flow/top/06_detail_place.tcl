# vrf detailed placement and repair

source flow/common/asap7.tcl
source flow/common/pins.tcl
source flow/common/timing.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/06_detail_place
file mkdir $reports

read_db $build/05_scan_stitch.odb
set libraries [read_asap7_liberty SS]
read_liberty $lane_views/placement/vrf_lane_SS.lib
lappend libraries $lane_views/placement/vrf_lane_SS.lib
set modes {func shift capture}
read_modes constraints/vrf $modes $libraries
set_asap7_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL*}

# slew, capacitance and fanout, then legal places
estimate_parasitics -placement
repair_design
detailed_placement

# setup in every mode; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# The clocks get their buffers from the clock tree, and inputs that the logic
# ignores (s_axi_awprot, s_axi_arprot) drive nothing to buffer.
set idle {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend idle [$bterm getName]
  }
}
set bare [unbuffered_ports [concat {clk scan_clk} $idle]]
if {[llength $bare] > 0} {
  error "ports without a buffer of their own: $bare"
}

estimate_parasitics -placement
report_modes $modes $reports
report_design_area > $reports/area.rpt

# checkpoint
write_db $build/06_detail_place.odb
write_def $build/06_detail_place.def
