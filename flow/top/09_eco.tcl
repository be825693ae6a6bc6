# vrf clock balance and hold repair of the scan and writeback inputs on the
# routed and extracted top

source flow/common/asap7.tcl
source flow/common/timing.tcl
source flow/top/band.tcl
source flow/common/parasitics.tcl
source flow/common/pins.tcl
source flow/common/trunk.tcl
source flow/top/balance.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/09_eco
set lane_tree_report $lane_views/reports/11_final/tree.rpt
set balance_scenes {func_slow func_fast capture_slow capture_fast}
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

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Balance on the routed wires
#
# The top's registers move to the lanes' mean: buffers go in front of the
# top's feed until the top lies before the lanes by less than one buffer at
# SS. The port budgets count from the top's registers, so the constraints are
# read again after it.
report_balance $reports/balance_routed.rpt $lane_tree_report $balance_scenes
set pads [pad_top_feed $lane_tree_report $reports/balance_pads.rpt]
puts "balance: [llength $pads] buffers added in front of the top's feed"
reread_modes constraints/vrf $modes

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
set in_hand 15.0
set_mode shift
set_input_delay {*}[at_mean_arrival scan_clk] -min -$in_hand [get_ports scan_in*]
foreach mode {func capture} {
  set_mode $mode
  set_input_delay {*}[at_mean_arrival clk] -min -$in_hand [get_ports wb_*]
}
set_mode func

global_route -start_incremental
repair_timing -hold -hold_margin 2

# Lane inputs fed straight by a port buffer
#
# The repair left every lane input that a port buffer drives at its routed
# hold (T9 and T10: wb_tag[54] into lane 2 stayed at -8.6 ps at FF over
# three runs, with thousands of buffers added elsewhere), since each port
# buffer is held by dont_touch. Such a pin gets its own buffers in front of
# it, one for every 10 ps that it lacks at FF without the 15 ps in hand,
# placed in the band above it.
# Each costs about 29 ps at SS (T11), so a pin takes no more than its setup
# slack allows, with 5 ps to spare: the writeback tags of bit 12 meet a lane
# setup time of 313 ps as well as a hold time of 41 ps.
set band_y [expr {double([[lindex [[$block findRegion north_band] getBoundaries] 0] yMin]) / [$block getDbUnitsPerMicron] + 0.5}]
set short [dict create]
foreach scene {func_fast shift_fast capture_fast} {
  foreach path_end [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {2.0 - $in_hand}]] {
    set pin [$path_end pin]
    set start [get_property $path_end startpoint]
    if {[$pin is_top_level_port] || [get_property [$pin instance] ref_name] ne "vrf_lane" || ![$start is_top_level_port]} {
      continue
    }
    set hold [expr {[get_property [$path_end path] slack] + $in_hand}]
    set name [get_full_name $pin]
    if {![dict exists $short $name] || $hold < [lindex [dict get $short $name] 1]} {
      dict set short $name [list $pin $hold]
    }
  }
}

# The buffers are made in the database directly, since the router's own
# insertion took half a second a buffer and far longer inside the
# incremental global route.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set serial 900000
set padded 0
set pad_cells 0
dict for {name entry} $short {
  lassign $entry pin hold
  set setup [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
  set wanted [expr {int(ceil((2.0 - $hold) / 10.0))}]
  set count [expr {min($wanted, int(floor(($setup - 5.0) / 30.0)))}]
  if {$count < $wanted} {
    puts "eco: $name lacks [format %.1f [expr {2.0 - $hold}]] ps of hold, and its [format %.1f $setup] ps of setup allow [expr {max($count, 0)}] of $wanted buffers"
  }
  if {$count <= 0} {
    continue
  }
  set load [sta::sta_to_db_pin $pin]
  set x [[$load getBBox] xMin]
  for {set i 0} {$i < $count} {incr i} {
    while {[$block findInst hold$serial] ne "NULL" || [$block findNet hold_net$serial] ne "NULL"} {
      incr serial
    }
    set buffer [odb::dbInst_create $block $buffer_master hold$serial]
    set net [odb::dbNet_create $block hold_net$serial]
    set feed [$load getNet]
    $load disconnect
    $load connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $feed
    $buffer setLocation $x [expr {int($band_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set load [$buffer findITerm A]
    incr pad_cells
  }
  incr padded
}
puts "eco: $padded lane inputs padded with $pad_cells buffers"

# Faster port buffers on late writeback pins
#
# With the top's registers at the lanes' mean, a writeback bit that runs to
# a lane's status registers has little setup left (wb_tag bit 19, +2.7 ps in
# flat timing on T13), and the band's BUFx2 takes 27 ps of it. Where such a
# pin keeps ample hold at FF without the 15 ps in hand, its port buffer
# becomes the SLVT cell of the same size, which needs no new wire.
set fast_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match wb_* [$bterm getName]] || [set buffer [port_buffer $bterm]] eq ""} {
    continue
  }
  if {[[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    continue
  }
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set setup [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
    set hold [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall]) + $in_hand}]
    if {$setup < 25.0 && $hold > 20.0} {
      $buffer setDoNotTouch 0
      $buffer swapMaster $fast_buffer
      $buffer setDoNotTouch 1
      incr swapped
    }
  }
}
puts "eco: $swapped writeback port buffers made SLVT"

# Faster buffers on lane inputs left short of setup
#
# The global-route stage repairs hold on its own wire estimate, before the
# balance above moves the top's registers later. With the trunk drawn wide,
# that estimate put the lanes further behind the top than the routed wires
# do: 854 hold buffers went in at global route against 22 in T17, and a
# writeback input carrying three of them into lane 7 was left at -0.1 ps of
# setup at SS once the balance had added its buffers (run T18). Where a
# lane input that a port feeds has under 5 ps of setup at SS, each buffer
# between the port and the pin, nearest the pin first, takes the SLVT cell of
# its size, while the pin keeps 2 ps of hold at FF without the margin in
# hand. A swap keeps the cell's footprint, so no wire changes. A top whose
# lane inputs all keep 5 ps, as T16 does, is left as it was.
set late_swapped 0
set late_pins 0
foreach path_end [find_timing_paths -scenes {func_slow shift_slow capture_slow} -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 5.0] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port] || [get_property [$pin instance] ref_name] ne "vrf_lane" ||
      ![[get_property $path_end startpoint] is_top_level_port]} {
    continue
  }
  incr late_pins
  set load [sta::sta_to_db_pin $pin]
  while {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall]) < 5.0} {
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF[^_]+_ASAP7_75t)_(R|L|SL)$} [$master getName] -> base flavour]} {
      break
    }
    if {$flavour ne "SL"} {
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
      if {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall]) + $in_hand < 2.0} {
        $inst swapMaster $master
        $inst setDoNotTouch $touch
        break
      }
      $inst setDoNotTouch $touch
      incr late_swapped
    }
    set load [$inst findITerm A]
  }
  puts "eco: [get_full_name $pin] keeps [format %.1f [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]] ps of setup"
}
puts "eco: $late_swapped buffers on $late_pins lane inputs short of setup made SLVT"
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
report_balance $reports/balance.rpt $lane_tree_report $balance_scenes
report_cell_shares $reports/cells.rpt

# checkpoint
write_db $build/09_eco.odb
write_def $build/09_eco.def
