# vrf power grid

source flow/common/asap7.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/02_power
file mkdir $reports

read_db $build/01_floorplan.odb
read_asap7_liberty SS
read_liberty $lane_views/placement/vrf_lane_SS.lib

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# supplies of cells, taps and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lanes, and the rows of the north band above them
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes $inst
    set lane_top [expr {double([[$inst getBBox] yMax]) / $dbu}]
  }
}
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Standard cell grid
#
# Rails on M1 and M2 along the rows, M5 straps up the strip and the band and
# M6 straps across them, as in the lane. M6 repeats every 8.64 um from a pair
# centred in the band, so the band's rails reach M7 too.
set m6_width 0.288
set m6_spacing 0.32
set m6_pitch 8.64
set pair [expr {2 * $m6_width + $m6_spacing}]
set band_pair [expr {($lane_top + $core_top - $pair) / 2.0}]
set m6_offset [expr {fmod($band_pair - $core_bottom, $m6_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.216 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# M7 straps run over the whole block and meet the lanes' M6 supply pins. M8
# across and M9 up carry the supply from the bumps. Widths and pitches come
# from the grid-only drop run below, with the block's estimated peak on the
# routed lanes: M8 and M9 pairs of 1.6 um every 8 um read 1.3% with M7 every
# 10.8 um, and 1.0% at the pitches below, half the 2.0% share.
set m7_width 0.544
set m7_pitch 7.2
set m89_width 1.6
set m89_pitch 6.4
set m89_spacing [expr {$m89_pitch / 2.0 - $m89_width}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m89_width -spacing $m89_spacing -pitch $m89_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m89_width -spacing $m89_spacing -pitch $m89_pitch -offset 1.0 -extend_to_boundary

# The kit's deck wants V6 and V8 cuts further apart than the default arrays.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: M7 drops onto their M6 supply pins.
define_pdn_grid -name lanes -macro -cells vrf_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $reports/failed_vias.rpt

# Every instance must be on both supplies.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bumps
#
# A 50 um array centred on the die, its outer bumps at least 10 um inside the
# edges, VDD and VSS alternating as a checkerboard. Each bump lands on a 16 um
# pad, modelled by source points on its own net's M9 straps under the pad.
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(floor(($die_width - 20.0) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - 20.0) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set bumps {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set bump_row 0} {$bump_row < $bump_rows} {incr bump_row} {
    set net [expr {($column + $bump_row) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $bump_row * $bump_pitch}]]
  }
}

# source points: three along each of the net's M9 straps that lie under a pad
set sources {VDD {} VSS {}}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box getDX]) / $dbu}]]
      }
    }
  }
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    foreach strap $straps {
      lassign $strap strap_x width
      if {abs($strap_x - $x) <= ($pad - $width) / 2.0} {
        foreach dy [list [expr {-$pad / 3.0}] 0.0 [expr {$pad / 3.0}]] {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
        }
      }
    }
  }
}
set toml [open $reports/power_sources.toml w]
puts $toml "# [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS bumps at a pitch of $bump_pitch um, $pad um pads"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $toml
set bump_list [open $reports/bumps.tcl w]
puts $bump_list "# bump centres in um, by net"
foreach net {VDD VSS} {
  puts $bump_list "set bumps($net) {[join [lmap bump [dict get $bumps $net] {format {{%.3f %.3f}} {*}$bump}]]}"
}
close $bump_list

# Grid-only drop
#
# The lanes stand in for the whole block, each with an eighth of its estimated
# peak (1.7 W/mm2 over the die), since the strip's cells are not placed yet.
# The kit gives M8 and M9 no resistance; they take the value that sign-off's
# drop check uses.
set_asap7_rc
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set peak_power [expr {1.7e-12 * $die_width * $die_height * 1e6}]
foreach inst $lanes {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$peak_power / [llength $lanes]}]
}
set supply 0.63
set drop_report [open $reports/drop.rpt w]
puts $drop_report [format "%-4s %8s %12s %14s %16s" net bumps peak_mw worst_lane_mv drop_pct_at_peak]
foreach net {VDD VSS} {
  set vsrc [open $reports/bumps_$net.loc w]
  foreach bump [dict get $bumps $net] {
    puts $vsrc [format "%.3f,%.3f,%.1f,%.2f" {*}$bump $pad [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc
  analyze_power_grid -net $net -vsrc $reports/bumps_$net.loc -voltage_file $reports/voltage_$net.csv

  # worst lane pin, counted from the supply (VDD) or from ground (VSS)
  set worst 0.0
  set csv [open $reports/voltage_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {[string match u_lane* $inst]} {
      set worst [expr {max($worst, $net eq "VDD" ? $supply - $volts : $volts)}]
    }
  }
  close $csv
  puts $drop_report [format "%-4s %8d %12.1f %14.2f %16.2f" $net [llength [dict get $bumps $net]] \
    [expr {$peak_power * 1e3}] [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}]]
}
close $drop_report

# checkpoint
write_db $build/02_power.odb
write_def $build/02_power.def
