# vrf clock tree and timing repair at SS and FF

source flow/common/asap7.tcl
source flow/common/pins.tcl
source flow/common/timing.tcl
source flow/common/clock.tcl
source flow/common/trunk.tcl
source flow/top/band.tcl
source $::env(PNR_HOOKS)

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/07_clock_tree
file mkdir $reports

read_db $build/06_detail_place.odb
set slow [read_asap7_liberty SS]
read_liberty $lane_views/placement/vrf_lane_SS.lib
lappend slow $lane_views/placement/vrf_lane_SS.lib
set fast [read_asap7_liberty FF]
read_liberty $lane_views/placement/vrf_lane_FF.lib
lappend fast $lane_views/placement/vrf_lane_FF.lib
set corners [dict create slow $slow fast $fast]
set modes {func shift capture}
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Test clock controllers
#
# Each controller is a capture gate, a test mux and a mode mux. Those of a
# lane pair go below the channel between its two lanes, level with the lanes'
# clock pins, and the top's goes to the centre of the strip, where its tree
# starts.
set controllers {}
foreach inst [$block getInsts] {
  if {[regexp {gen_controller\\\[(\d)\\\]\.u_(capture_gate|test_mux|mode_mux)\.u_(?:icg|mux)$} [$inst getName] -> index part]} {
    dict set controllers $index $part $inst
  }
}
if {[dict size $controllers] != 5} {
  error "expected 5 test clock controllers, found [dict size $controllers]"
}
set lane_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lane_pins [[$block findInst u_lane$lane] findITerm clk]
}
proc um_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set lane_pin_y [lindex [um_centre [lindex $lane_pins 0]] 1]
set pair_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex [um_centre [lindex $lane_pins [expr {2 * $pair}]]] 0]
  set east [lindex [um_centre [lindex $lane_pins [expr {2 * $pair + 1}]]] 0]
  lappend pair_x [expr {($west + $east) / 2.0}]
}
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}] [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2.0}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]

set controller_y [expr {$lane_pin_y - 4.0}]
set top_y 22.0
for {set index 0} {$index < 5} {incr index} {
  set x [expr {$index < 4 ? [lindex $pair_x $index] : $centre_x}]
  set y [expr {$index < 4 ? $controller_y : $top_y}]
  move_cells [dict values [dict get $controllers $index]] $x $y
}

# The wrappers give the controllers RVT cells and the smallest clock gate.
# Every register's clock passes the mode mux, and in capture mode also the
# gate and the test mux, so they take the SLVT cells of the same function:
# in T3 the capture path added 40 ps and the insertion cap was missed by 46.
foreach index [dict keys $controllers] {
  dict for {part inst} [dict get $controllers $index] {
    set fast_master [expr {$part eq "capture_gate" ? "ICGx2_ASAP7_75t_SL" : "AO22x2_ASAP7_75t_SL"}]
    $inst swapMaster [[ord::get_db] findMaster $fast_master]
  }
}

# Phase gates
#
# Each phase gate goes beside its controller, so the scan clock reaches a
# lane pair by the shortest way. Every scan_in pin feeds a lane of each pair,
# and its hold in shift mode needs as much delay as the pair's phase clock
# takes to the lane's registers, which the same path must also carry within
# its 100 ps budget in functional mode. From the clock unit, the phase clocks
# took 357 ps at FF to the nearest lane, and the two needs did not meet.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *phase_gate* $name]} {
    unbuffer_net [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {gen_phase\\\[(\d)\\\]\.u_phase_gate\.u_icg$} $name -> pair]} {
    move_cells [list $inst] [lindex $pair_x $pair] [expr {$controller_y - 1.0}]
  } elseif {[string match *u_top_phase_gate.u_icg $name]} {
    move_cells [list $inst] $centre_x [expr {$top_y - 1.0}]

    # the inverter in front of the top's gate goes with it
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        move_cells [list [$iterm getInst]] $centre_x [expr {$top_y - 1.0}]
      }
    }
  }
}

# The clk port's own loads besides the controllers: the capture pulse
# counter and the scan_en synchronizer, which run on the free clock.
set clock_net [[$block findBTerm clk] getNet]
set free_flops {}
foreach iterm [$clock_net getITerms] {
  if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_flops $iterm
  }
}
move_cells [lmap iterm $free_flops {$iterm getInst}] $centre_x [expr {$top_y - 3.0}]

# Trunk
#
# The clock enters at the southwest corner and runs along the strip at
# trunk_y to the centre of the four pair controllers. From there it splits in
# a balanced tree on a line: the centre drives a buffer in the middle of each
# half, and each half buffer drives the controllers of its two pairs 98 um
# away, so every pair sees the same cells and the same lengths of wire. The
# buffers keep to M6 along the strip and M7 across it, on double-width wires,
# and repair keeps off their cells and nets.
#
# In T3 the trunk had a repeater every 100 um, a repeater in each half and a
# buffer in front of each controller, 11 cells to a lane pin, and the lanes'
# registers came out at 599 ps against the 595 ps cap. The repeaters along
# the strip now stand about 140 um apart and the pair buffers are gone. T4
# also dropped the half repeaters: the centre then drove two runs of 196 um,
# one of them on M4 where M6 was taken, and the half buffer alone took 90 ps
# at SS on the global routes. Each half keeps its repeater: 9 cells to a lane
# pin.
set trunk_y 30.0
set trunk_cell BUFx16f_ASAP7_75t_SL
set half_buffers {}
for {set half 0} {$half < 2} {incr half} {
  set loads {}
  foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set mode_mux [dict get $controllers $pair mode_mux]
    set capture_gate [dict get $controllers $pair capture_gate]
    lappend loads [get_pins "[$mode_mux getName]/A1"] [get_pins "[$capture_gate getName]/CLK"]

    # each pair's mode mux drives its two lanes through one buffer between them
    set lane_loads [list [get_pins u_lane[expr {2 * $pair}]/clk] [get_pins u_lane[expr {2 * $pair + 1}]/clk]]
    clock_buffer BUFx12f_ASAP7_75t_SL $lane_loads [lindex $pair_x $pair] [expr {$controller_y + 1.5}] clk_lanes$pair
  }
  set half_buffer [clock_buffer $trunk_cell $loads [lindex $half_x $half] $trunk_y clk_half$half]
  set x [expr {([lindex $half_x $half] + $centre_x) / 2.0}]
  lappend half_buffers [clock_buffer $trunk_cell [list [buffer_input $half_buffer]] $x $trunk_y clk_half${half}_repeater]
}

# The top's branch: its controller and the free flops hang on a buffer of
# their own at the centre, which the balancing below moves later.
set free_pins [lmap iterm $free_flops {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
set top_loads [concat [list [get_pins "[[dict get $controllers 4 mode_mux] getName]/A1"] \
  [get_pins "[[dict get $controllers 4 capture_gate] getName]/CLK"]] $free_pins]
set top_feed [clock_buffer BUFx12f_ASAP7_75t_SL $top_loads $centre_x [expr {$top_y + 2.0}] clk_top_feed]
set centre [clock_buffer $trunk_cell [concat [lmap inst $half_buffers {buffer_input $inst}] [list [buffer_input $top_feed]]] \
  $centre_x $trunk_y clk_centre]

# repeaters from the corner to the centre, about every 140 um
set run [expr {$centre_x + $trunk_y}]
set steps [expr {int(ceil($run / 140.0))}]
set next $centre
for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
  set along [expr {$step * $run / $steps}]
  if {$along <= $trunk_y} {
    set x 2.0
    set y $along
  } else {
    set x [expr {$along - $trunk_y}]
    set y $trunk_y
  }
  set next [clock_buffer $trunk_cell [list [buffer_input $next]] $x $y clk_trunk$step]
}
set root [clock_buffer $trunk_cell [list [buffer_input $next]] 2.0 2.0 clk_root]

# Scan clock
#
# The pairs exchange no data while shifting, so their phase clocks need no
# balance, only a short way from the scan_clk pin: a line of buffers east
# along the strip at scan_y, stopping at each pair's phase gate and at the
# centre for the top's gate and the phase counter. Each load goes to the
# nearest stop.
set scan_y 8.0
set scan_net [[$block findBTerm scan_clk] getNet]
puts "scan clock: [unbuffer_net $scan_net] buffers of placement repair taken out"
set stops [lsort -real [concat $pair_x [list $centre_x]]]
set stop_loads [dict create]
foreach iterm [$scan_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set x [lindex [um_centre $iterm] 0]
  set nearest 0
  for {set stop 1} {$stop < [llength $stops]} {incr stop} {
    if {abs([lindex $stops $stop] - $x) < abs([lindex $stops $nearest] - $x)} {
      set nearest $stop
    }
  }
  dict lappend stop_loads $nearest [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set downstream ""
for {set stop [expr {[llength $stops] - 1}]} {$stop >= 0} {incr stop -1} {
  set loads [expr {[dict exists $stop_loads $stop] ? [dict get $stop_loads $stop] : {}}]
  if {$downstream ne ""} {
    lappend loads [buffer_input $downstream]
  }
  set downstream [clock_buffer BUFx12f_ASAP7_75t_SL $loads [lindex $stops $stop] $scan_y scan_clk_stop$stop]
}
clock_buffer BUFx12f_ASAP7_75t_SL [list [buffer_input $downstream]] 4.0 2.0 scan_clk_root

set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clk_* [$net getName]] || [string match scan_clk_* [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
keep_nets_on_layers [get_nets [concat clk $trunk_nets]] M6-M7
# A rule's width on M6 and M7 must be one of the layers' width table (0.032,
# 0.16, 0.288, 0.416 and 0.544 um). The router draws any other width, such as
# twice the default (0.064 um), at the default and writes those segments with
# TAPER (record eco2). TOP_TRUNK_WIDTH draws the trunk at a width of the
# table, 0.08 um from its neighbours, more than the 0.072 um that a wire over
# 0.033 um needs. Without it the rule keeps the doubled figures that releases
# 1.1 and 1.2 were built with.
if {[info exists ::env(TOP_TRUNK_WIDTH)] && $::env(TOP_TRUNK_WIDTH) ne ""} {
  create_ndr -name clock_trunk -width "M6:M7 $::env(TOP_TRUNK_WIDTH)" -spacing {M6:M7 0.08}
} else {
  create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
}
foreach net [concat clk $trunk_nets] {
  if {![string match scan_clk* $net]} {
    assign_ndr -ndr clock_trunk -net $net
  }
}
detailed_placement

# Trees
#
# The top's registers get their tree from the top controller's output, the
# AXI registers from the AXI gate behind it. The lanes' clock nets, the scan
# clock and the phase clocks, each a few um from gate to mux, stay as built
# above.
set top_clock_net [[[dict get $controllers 4 mode_mux] findITerm Y] getNet]
set tree_nets [list [$top_clock_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_axi_gate* [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  -max_skew 30

# The free flops get a buffer chain of their own off the top feed, later
# padded to the top's registers.
set free_feed [clock_buffer BUFx4f_ASAP7_75t_SL $free_pins $centre_x [expr {$top_y - 2.0}] clk_free_flops]
detailed_placement

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
reread_modes constraints/vrf $modes
estimate_parasitics -placement

# Balance
#
# The lanes' registers sit at their clock pin's arrival plus the lane's own
# tree, whose mean the routed lane reports. The top's registers must meet
# them there, because the port budgets count from the top's registers. Delay
# goes in front of the top's controller, or in front of the lanes' branch if
# the top is the later one, one buffer at a time, until the top's mean lies
# before the lanes' by less than one buffer at SS. Every input budget of a
# lane counts from a top register near the top's mean, so a top that is
# later than the lanes comes off the lanes' input paths: 6.7 ps later left
# wb_tag into the lanes 6.7 ps short.
set lane_tree_report $lane_views/reports/11_final/tree.rpt
set lane_tree_slow [lane_register_arrival $lane_tree_report func_slow]
set lane_tree_fast [lane_register_arrival $lane_tree_report func_fast]
set registers [register_clock_pins func_slow]
set lane_clock_pins [lmap iterm $lane_pins {get_pins "[[$iterm getInst] getName]/clk"}]
puts "balance: [llength $registers] top registers on clk"

proc balance_figures {scene lane_tree} {
  global registers lane_clock_pins
  set lanes [expr {[mean_arrival $lane_clock_pins $scene] + $lane_tree}]
  set top [mean_arrival $registers $scene]
  list $lanes $top
}

set balance [open $reports/balance.rpt w]
puts $balance [format "%-10s %12s %12s %10s" step lanes_ss top_ss gap_ss]
set pads 0
set lane_branch ""
set last_gap ""
while {1} {
  lassign [balance_figures func_slow $lane_tree_slow] lanes top
  set gap [expr {$lanes - $top}]
  puts $balance [format "%-10d %12.1f %12.1f %10.1f" $pads $lanes $top $gap]
  set step [expr {$last_gap eq "" ? 5.0 : abs($last_gap - $gap)}]
  if {($gap >= 0.0 && $gap < $step) || $pads >= 16} {
    break
  }
  if {$gap > 0} {
    set target [buffer_input $top_feed]
    set y [expr {$top_y + 2.0 + 0.54 * ($pads + 1)}]
    set top_feed [clock_buffer BUFx4f_ASAP7_75t_SL [list $target] $centre_x $y clk_top_pad$pads]
  } else {
    if {$lane_branch eq ""} {
      set targets [lmap inst $half_buffers {buffer_input $inst}]
    } else {
      set targets [list [buffer_input $lane_branch]]
    }
    set y [expr {$trunk_y + 0.54 * ($pads + 1)}]
    set lane_branch [clock_buffer BUFx4f_ASAP7_75t_SL $targets $centre_x $y clk_lane_pad$pads]
  }
  incr pads
  set last_gap $gap
  estimate_parasitics -placement
}

# The free flops need about the top tree's own delay, so they take slower
# pads, until they are within half a pad of 20 ps before the top's mean at
# SS. Padded to the mean itself on these estimates, they came out 37 ps after
# it once routed in T3, the latest clock pins of the block.
set free_pads 0
set last_free ""
while {$free_pads < 16} {
  set top [mean_arrival $registers func_slow]
  set free [mean_arrival $free_pins func_slow]
  puts $balance [format "free flops %d: %.1f against %.1f" $free_pads $free $top]
  if {$top - 20.0 - $free <= 0.0 || ($last_free ne "" && $top - 20.0 - $free <= ($free - $last_free) / 2.0)} {
    break
  }
  set free_feed [clock_buffer BUFx2_ASAP7_75t_R [list [buffer_input $free_feed]] $centre_x [expr {$top_y - 2.0 - 0.54 * ($free_pads + 1)}] clk_free_pad$free_pads]
  incr free_pads
  set last_free $free
  estimate_parasitics -placement
}

lassign [balance_figures func_fast $lane_tree_fast] lanes_fast top_fast
puts $balance [format "FF: lanes %.1f, top %.1f, gap %.1f" $lanes_fast $top_fast [expr {$lanes_fast - $top_fast}]]
foreach pin $lane_clock_pins {
  puts $balance [format "%s SS %.1f FF %.1f" [get_full_name $pin] [clock_arrival $pin func_slow] [clock_arrival $pin func_fast]]
}
close $balance
puts "balance: [expr {[hold_clock_buffers clk_] + [hold_clock_buffers scan_clk_]}] clock buffers and their nets held"
$clock_net setDoNotTouch 1
detailed_placement
reread_modes constraints/vrf $modes
estimate_parasitics -placement
report_clock_tree clk {func_slow func_fast} $reports/tree.rpt

# Repair
#
# Hold is repaired with 6 ps in hand, as in the lane, for flat timing. The
# scan_in paths get 10 ps more, because sign-off's extraction read them
# 5.7 ps shorter than ours in T3 and left -3.6 ps at FF.
set_mode shift
set_input_delay {*}[at_mean_arrival scan_clk] -min -10 [get_ports scan_in*]
set_mode func
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
puts "repair: [keep_hold_buffers_in_band] hold buffers moved to the north band"
detailed_placement
check_placement

reread_modes constraints/vrf $modes
estimate_parasitics -placement
report_scenes $scenes $reports
report_clock_tree clk {func_slow func_fast} $reports/tree_repaired.rpt
report_cell_shares $reports/cells.rpt

# Size against the plan: placed cells without taps and fill, the port buffers among them
set placed 0
set port_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr placed
  if {[$inst isDoNotTouch] && [string match BUF* [$master getName]] && ![string match clk_* [$inst getName]]} {
    incr port_buffers
  }
}
set report [open $reports/cells.rpt a]
puts $report "placed cells $placed, of which $port_buffers port buffers held by dont_touch; planned size 32000"
close $report
report_design_area > $reports/area.rpt

# checkpoint
write_db $build/07_clock_tree.odb
write_def $build/07_clock_tree.def
