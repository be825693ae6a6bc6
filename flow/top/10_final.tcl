# vrf fill, supplies and the final database, netlist and parasitics

source flow/common/asap7.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/common/netlist.tcl
source flow/common/parasitics.tcl
source flow/common/trunk.tcl
source flow/top/balance.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/10_final
file mkdir $reports

read_db $build/09_eco.odb

# Every gap in the rows gets a filler of its neighbours' threshold flavour, so
# the wells, implants and rails run through.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The scan enable tree names its buffers and their nets alike, and the scan
# and port buffers carry a port's bit in their names.
puts "netlist: [rename_clashing_nets] nets renamed after an instance"
puts "netlist: [rename_bracketed_names] instances and nets renamed without brackets"

# checkpoint, before extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# Timing on extracted wires, every mode at SS and FF
set slow [read_asap7_liberty SS]
read_liberty $lane_views/vrf_lane_SS.lib
lappend slow $lane_views/vrf_lane_SS.lib
set fast [read_asap7_liberty FF]
read_liberty $lane_views/vrf_lane_FF.lib
lappend fast $lane_views/vrf_lane_FF.lib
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
extract_routed $build/final.def $build/final.spef $lane_views/vrf_lane.lef
read_spef $build/final.spef
reread_modes constraints/vrf $modes
report_scenes $scenes $reports
report_clock_tree clk {func_slow func_fast} $reports/tree.rpt
report_balance $reports/balance.rpt $lane_views/reports/11_final/tree.rpt {func_slow func_fast capture_slow capture_fast}
report_cell_shares $reports/cells.rpt
report_design_area > $reports/area.rpt
