# vrf global placement

source flow/common/asap7.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/04_global_place
file mkdir $reports

read_db $build/03_scan_swap.odb
read_asap7_liberty SS
read_liberty $lane_views/placement/vrf_lane_SS.lib
read_sdc constraints/vrf/func.sdc
set_asap7_rc

# Weak and fractional drives crowd the pins, and flops are only resized or swapped for their scan twins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL*}

# The strip is mostly free room, so a target density of 0.6 keeps each unit's
# logic together by its pins and lanes instead of spreading it along the strip.
global_placement -timing_driven -density 0.6

report_design_area > $reports/area.rpt
report_worst_slack -max -digits 1 > $reports/slack.rpt
report_tns -digits 1 >> $reports/slack.rpt

# checkpoint
write_db $build/04_global_place.odb
write_def $build/04_global_place.def
