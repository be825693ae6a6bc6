# vrf global route and repair on its wires

source flow/common/asap7.tcl
source flow/common/timing.tcl
source flow/top/band.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/08_global_route
file mkdir $reports

read_db $build/07_clock_tree.odb
set slow [read_asap7_liberty SS]
read_liberty $lane_views/placement/vrf_lane_SS.lib
lappend slow $lane_views/placement/vrf_lane_SS.lib
set fast [read_asap7_liberty FF]
read_liberty $lane_views/placement/vrf_lane_FF.lib
lappend fast $lane_views/placement/vrf_lane_FF.lib
set corners [dict create slow $slow fast $fast]
set modes {func shift capture}
set ::clock_tree_built 1
read_mode_corners constraints/vrf $modes $corners
set scenes {}
foreach mode $modes {
  foreach corner [dict keys $corners] {
    lappend scenes ${mode}_$corner
  }
}
set_asap7_rc
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICGx1_* *DC_ASAP7* DHL* DLL*}
estimate_parasitics -placement
reread_modes constraints/vrf $modes

# Signals and clocks route on M2 to M7. M1 holds the cells' pins and rails,
# and M8 and M9 carry the supply. Over the lanes only M7 is free.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -verbose -congestion_report_file $reports/congestion.rpt

# Repair on the routes' parasitics, then legal places and the routes again.
# The port budgets' reference register is chosen when the constraints are
# read, so they are read again once the wires are known: chosen before any
# wire was estimated, a register 150 ps off the mean in shift mode left
# 4,600 hold buffers on the dispatch and AXI inputs.
estimate_parasitics -global_routing
reread_modes constraints/vrf $modes
report_scenes $scenes $reports
file rename -force $reports/summary.rpt $reports/summary_before_repair.rpt

global_route -start_incremental

# scan_in hold with 10 ps in hand in shift mode, as in the clock tree stage
set_mode shift
set_input_delay {*}[at_mean_arrival scan_clk] -min -10 [get_ports scan_in*]
set_mode func
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
puts "repair: [keep_hold_buffers_in_band] hold buffers moved to the north band"
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
reread_modes constraints/vrf $modes
report_scenes $scenes $reports
report_cell_shares $reports/cells.rpt
report_design_area > $reports/area.rpt

# checkpoint
write_db $build/08_global_route.odb
write_def $build/08_global_route.def
