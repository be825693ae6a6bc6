# ECO final database of the top: the spliced wires, fill, supplies, and the
# top's netlist, parasitics and timing as the release's final stage writes
# them. ECO_DIR, ECO_TOP, ECO_LANE and ECO_SDC name the ECO's folder, where
# the top's final files go, the lane whose views it reads and the folder of
# the top's constraints (ECO 1's, in its own folder, over the release lane,
# with the project's constraints unless given).

source flow/common/asap7.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/common/netlist.tcl
source flow/common/parasitics.tcl
source flow/common/trunk.tcl
source flow/top/balance.tcl

set build $::env(BUILD)
set eco [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build/eco1"}]
set top [expr {[info exists ::env(ECO_TOP)] ? $::env(ECO_TOP) : "$eco/vrf"}]
set lane_views [expr {[info exists ::env(ECO_LANE)] ? $::env(ECO_LANE) : "$build/vrf_lane"}]
set sdc_dir [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/vrf"}]
set reports $top/reports/10_final
file mkdir $reports

read_asap7_lef
read_lef $lane_views/vrf_lane.lef
read_def $eco/reports/02_route/spliced.def
set block [ord::get_db_block]

# The gaps left beside the new cells get fillers as the release's final stage
# chose them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A DEF carries no connection rules, so the supplies' are given again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} { error "final: $open_supplies supply pins are on no net" }
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna: $antennas violations"
puts "netlist: [rename_clashing_nets] nets renamed after an instance"
puts "netlist: [rename_bracketed_names] instances and nets renamed without brackets"

# checkpoint, before extraction
write_db $top/final.odb
write_def $top/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $top/final.v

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
read_mode_corners $sdc_dir $modes $corners
set scenes {}
foreach mode $modes {
  foreach corner [dict keys $corners] {
    lappend scenes ${mode}_$corner
  }
}
extract_routed $top/final.def $top/final.spef $lane_views/vrf_lane.lef
read_spef $top/final.spef
reread_modes $sdc_dir $modes
report_scenes $scenes $reports
report_clock_tree clk {func_slow func_fast} $reports/tree.rpt
report_balance $reports/balance.rpt $lane_views/reports/11_final/tree.rpt {func_slow func_fast capture_slow capture_fast}
report_cell_shares $reports/cells.rpt
report_design_area > $reports/area.rpt
