# vrf_lane fill, supplies and the final database, netlist and parasitics

source flow/common/asap7.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/common/netlist.tcl
source flow/common/parasitics.tcl

set build $::env(BUILD)/vrf_lane
set reports $build/reports/11_final
file mkdir $reports

read_db $build/10_detailed_route.odb

# Every gap in the rows gets a filler of its neighbours' threshold flavour, so
# the wells, implants and rails run through.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The scan enable tree names its buffers and their nets alike, and the scan
# port buffers carry the port's bit in their names.
puts "netlist: [rename_clashing_nets] nets renamed after an instance"
puts "netlist: [rename_bracketed_names] instances and nets renamed without brackets"

# checkpoint, before extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# Timing on extracted wires, every mode at SS and FF
set corners [dict create slow [read_asap7_liberty SS] fast [read_asap7_liberty FF]]
set modes {func shift capture}
set ::clock_tree_built 1
read_mode_corners constraints/vrf_lane $modes $corners
set scenes {}
foreach mode $modes {
  foreach corner [dict keys $corners] {
    lappend scenes ${mode}_$corner
  }
}
# The lane's SPEF, and with it its timing views and the hand-off, comes from
# the open extractor that sign-off runs. The router's own extractor had read
# the lane's writeback hold 3.1 to 3.5 ps more generously (release 1.0, L7).
# Its SPEF is still written, for the views that the top's placement and
# routing read (runs/top-fourth-pass.rst).
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/router.spef
extract_routed $build/final.def $build/final.spef
read_spef $build/final.spef
report_scenes $scenes $reports
report_clock_tree clk {func_slow func_fast} $reports/tree.rpt
report_cell_shares $reports/cells.rpt
report_design_area > $reports/area.rpt
