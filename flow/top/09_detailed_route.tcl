# vrf detailed route

source flow/common/asap7.tcl
source flow/common/timing.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/09_detailed_route
file mkdir $reports

read_db $build/08_global_route.odb
set slow [read_asap7_liberty SS]
read_liberty $lane_views/placement/vrf_lane_SS.lib
lappend slow $lane_views/placement/vrf_lane_SS.lib
set fast [read_asap7_liberty FF]
read_liberty $lane_views/placement/vrf_lane_FF.lib
lappend fast $lane_views/placement/vrf_lane_FF.lib
set ::clock_tree_built 1
read_mode_corners constraints/vrf {func shift capture} [dict create slow $slow fast $fast]
set_asap7_rc

detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The kit's LEF gives no antenna rules, so the check counts nothing, but it
# must run.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna: $antennas violations"

# checkpoint
write_db $build/09_detailed_route.odb
write_def $build/09_detailed_route.def
