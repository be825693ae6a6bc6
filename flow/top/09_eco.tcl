# vrf hold repair of the scan inputs on the routed and extracted top

source flow/common/asap7.tcl
source flow/common/timing.tcl
source flow/top/band.tcl
source flow/common/parasitics.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/09_eco
file mkdir $reports

read_db $build/09_detailed_route.odb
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
set_asap7_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICGx1_* *DC_ASAP7* DHL* DLL*}

# Timing on the routed wires
extract_routed $build/09_detailed_route.def $reports/routed.spef $lane_views/vrf_lane.lef
read_spef $reports/routed.spef
reread_modes constraints/vrf $modes
report_scenes $scenes $reports
file rename -force $reports/summary.rpt $reports/summary_before.rpt

# Scan and writeback inputs
#
# Each scan_in pin runs the length of the strip to a lane of every pair, and
# the writeback inputs go from their buffers in the north band straight into
# the lanes. Both are timed against the lanes' views, and their repair here
# judges the new buffers' wires from global routes: in T5 the repaired scan_in
# paths moved by up to 14 ps from those routes to the extracted wires (+9.7 ps
# after repair, -4.4 ps routed). So these paths are repaired with 15 ps in
# hand, and every other path only where it misses. The extraction itself now
# matches sign-off's (flow/common/extract.tcl).
set_mode shift
set_input_delay {*}[at_mean_arrival scan_clk] -min -15 [get_ports scan_in*]
foreach mode {func capture} {
  set_mode $mode
  set_input_delay {*}[at_mean_arrival clk] -min -15 [get_ports wb_*]
}
set_mode func

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin 2
puts "eco: [keep_hold_buffers_in_band] hold buffers moved to the north band"
detailed_placement

# New cells and the nets of their pins get new wires; the rest keep theirs.
set added 0
set nets [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $before [$inst getName]]} {
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, [dict size $nets] nets to route again"
check_placement
global_route -end_incremental -verbose

detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Timing after the repair, on extracted wires
write_def $reports/repaired.def
extract_routed $reports/repaired.def $reports/repaired.spef $lane_views/vrf_lane.lef
read_spef $reports/repaired.spef
reread_modes constraints/vrf $modes
report_scenes $scenes $reports
report_cell_shares $reports/cells.rpt

# checkpoint
write_db $build/09_eco.odb
write_def $build/09_eco.def
