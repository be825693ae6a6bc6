# The top's clock balance against the lanes, on routed and extracted wires
#
# The clock tree stage balances the top's registers against the lanes' mean on
# placement estimates, which read the lanes' half trunks (about 200 um of wide
# M6 and M7 from the centre to the pair controllers) far faster than the
# extractor: routed, the lanes' registers sat 40.6 ps after the top's at SS in
# release 1.0 (T13), where the estimates had left 4.2 ps. These procedures
# measure the balance on the routed top and move the top's registers to the
# lanes' mean there. Sourced after flow/common/trunk.tcl.

# The lanes' clock pins, as the timer names them
proc lane_clock_pins {} {
  set pins {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend pins [get_pins u_lane$lane/clk]
  }
  return $pins
}

# Mean clock arrival at the lanes' registers (their clock pins plus the
# routed lane's own mean tree delay, the lane's functional figure in every
# mode, since the modes differ only at the top) and at the top's registers,
# and the gap between them, in ps, for one scene.
proc balance_figures {scene lane_tree_report registers} {
  regexp {_(slow|fast)$} $scene -> corner
  set lane_tree [lane_register_arrival $lane_tree_report func_$corner]
  set lanes [expr {[mean_arrival [lane_clock_pins] $scene] + $lane_tree}]
  set top [mean_arrival $registers $scene]
  list $lanes $top [expr {$lanes - $top}]
}

# Writes the balance of each scene.
proc report_balance {file lane_tree_report scenes} {
  set out [open $file w]
  puts $out [format "%-14s %10s %10s %10s %8s" scene lanes_mean top_mean gap registers]
  foreach scene $scenes {
    set registers [register_clock_pins $scene]
    lassign [balance_figures $scene $lane_tree_report $registers] lanes top gap
    puts $out [format "%-14s %10.1f %10.1f %10.1f %8d" $scene $lanes $top $gap [llength $registers]]
  }
  close $out
}

# Adds buffers in front of the top's feed buffer (clk_top_feed), which drives
# the top's test clock controller and the free-running flops, one at a time,
# until the top's mean lies before the lanes' by less than the last buffer's
# step at SS in func. The buffers are the clock tree stage's pad cell, placed
# beside that stage's pads; detailed placement legalizes them, and the
# caller routes their nets. Writes each step to the report and returns the
# new buffers.
proc pad_top_feed {lane_tree_report report {limit 12}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set feed ""
  set existing 0
  foreach inst [$block getInsts] {
    if {[string match clk_top_feed* [$inst getName]]} {
      lappend feed $inst
    } elseif {[string match clk_top_pad* [$inst getName]]} {
      incr existing
    }
  }
  if {[llength $feed] != 1} {
    error "pad_top_feed: expected one clk_top_feed buffer, found [llength $feed]"
  }
  set feed_input [get_pins "[$feed getName]/A"]
  set box [$feed getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  set registers [register_clock_pins func_slow]
  set out [open $report w]
  puts $out [format "%-10s %12s %12s %10s" step lanes_ss top_ss gap_ss]
  set pads {}
  set last_gap ""
  while {1} {
    lassign [balance_figures func_slow $lane_tree_report $registers] lanes top gap
    puts $out [format "%-10d %12.1f %12.1f %10.1f" [llength $pads] $lanes $top $gap]
    set step [expr {$last_gap eq "" ? 5.0 : abs($last_gap - $gap)}]
    if {$gap < $step || [llength $pads] >= $limit} {
      break
    }
    set k [expr {$existing + [llength $pads] + 1}]
    set name clk_top_routed_pad[llength $pads]

    # The tree stage holds its clock buffers and their nets against repair.
    set feed_net [[$feed findITerm A] getNet]
    $feed setDoNotTouch 0
    $feed_net setDoNotTouch 0
    set pad [clock_buffer BUFx4f_ASAP7_75t_SL [list $feed_input] $x [expr {$y + 0.54 * $k}] $name]
    $feed setDoNotTouch 1
    $feed_net setDoNotTouch 1
    lappend pads $pad
    set last_gap $gap
  }
  close $out
  foreach pad $pads {
    $pad setDoNotTouch 1
    [[$pad findITerm Y] getNet] setDoNotTouch 1
  }
  return $pads
}
