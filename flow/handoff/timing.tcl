# Timing report of one level in one mode on the final netlist and its parasitics: setup at SS or hold at FF

source flow/common/asap7.tcl
source flow/handoff/header.tcl

foreach name {LEVEL MODE CORNER NETLIST SPEF SDC REPORT PORT_GROUPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hand-off timing: $name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
switch $corner {
  SS {
    set check setup
    set delay max
  }
  FF {
    set check hold
    set delay min
  }
  default {
    error "hand-off timing: no corner $corner (SS for setup, FF for hold)"
  }
}
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
if {$level eq "vrf"} {
  lappend inputs $::env(LANE_VIEWS)/vrf_lane.lef $::env(LANE_VIEWS)/vrf_lane_$corner.lib
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "hand-off timing: $file is missing or empty"
  }
}
set report $::env(REPORT)
file delete $report

# Kit views of one corner. The clock gates' CLK to GCLK arcs are read without
# their when condition, because with scan_en held high the timer keeps only the
# conditional arc, which has no rising edge, and every gated flop lost its
# clock in shift.
proc read_corner_liberty {corner work} {
  global asap7_dir asap7_vts
  file mkdir $work
  set files {}
  foreach vt $asap7_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set view [lindex [lsort [glob $asap7_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
      if {$group eq "SEQ"} {
        set channel [open $view]
        set text [read $channel]
        close $channel
        if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
          error "hand-off timing: no clock gate arc with its condition in $view"
        }
        set view $work/[file tail $view]
        set channel [open $view w]
        puts -nonewline $channel $text
        close $channel
      }
      lappend files $view
    }
  }
  lappend files $asap7_dir/lib/NLDM/fakeram7_128x64.lib
  foreach file $files {
    read_liberty $file
  }
  return $files
}

# One corner a session, because with both loaded the fast scene took the
# generated phase clocks' source latency of the slow one.
read_asap7_lef
set failed [catch {read_corner_liberty $corner $report.liberty} libraries]
file delete -force $report.liberty
if {$failed} {
  error $libraries
}
if {$level eq "vrf"} {
  read_lef $::env(LANE_VIEWS)/vrf_lane.lef
  read_liberty $::env(LANE_VIEWS)/vrf_lane_$corner.lib
  lappend libraries $::env(LANE_VIEWS)/vrf_lane_$corner.lib
}
read_verilog $::env(NETLIST)
link_design $level

# The port budgets name the register nearest the mean clock arrival, so the
# constraints are read after the extracted wires, as in the hand-off SDC.
set_mode $mode
define_scene $corner -mode $mode -liberty $libraries
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc -mode $mode $::env(SDC)

set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clocks [lsort $clocks]
if {[llength $clocks] == 0} {
  error "hand-off timing: mode $mode of $level defines no clock ($::env(SDC))"
}

# Worst path of a selection, as {slack startpoint endpoint}. A clock or port
# group with no timed path fails the report, because a clock lost on the way
# (as at the gated flops in shift) would otherwise drop its paths unseen.
proc worst_path {name selection} {
  global delay corner mode
  set paths [find_timing_paths {*}$selection -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "hand-off timing: $name has no timed path in mode $mode at $corner"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "hand-off timing: slack '$slack' of [get_full_name [get_property $path endpoint]] is not a number"
  }
  return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Summary
set worst [worst_slack -$delay -scene $corner]
set total [total_negative_slack -$delay -scene $corner]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  error "hand-off timing: no $check path is timed in mode $mode of $level"
}

# Selections: each clock by its capturing registers, then each port group by direction
set selections {}
foreach clock $clocks {
  lappend selections [list "clock $clock" [list -to [get_clocks $clock]]]
}
foreach group $::env(PORT_GROUPS) {
  if {[llength [get_ports -quiet $group]] == 0} {
    error "hand-off timing: port group $group matches no port of $level"
  }
  foreach {direction option} {input -from output -to} {
    set members {}
    foreach port [get_ports -quiet $group -filter "direction == $direction"] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend members $port
      }
    }
    if {[llength $members] > 0} {
      lappend selections [list "$direction $group ([llength $members])" [list $option $members]]
    }
  }
}

set rows {}
set paths {}
foreach selection $selections {
  lassign $selection name options
  set path [worst_path $name $options]
  lappend rows [format "%-26s %10.1f  %s -> %s" $name {*}$path]
  report_checks {*}$options -path_delay $delay -scenes $corner -group_path_count 1 -format full_clock -digits 1 > $report.path
  set file [open $report.path]
  set text [read $file]
  close $file
  file delete $report.path
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "hand-off timing: no slack line in the worst path of $name"
  }
  lappend paths $name $text
}

# Report
set out [open $report.new w]
puts $out [handoff_header "$level timing, mode $mode, $check at $corner" \
  "flow/handoff/timing.tcl on the final netlist and its parasitics" \
  [list $::env(NETLIST) $::env(SPEF)] [lrange $inputs 2 end]]
puts $out "Worst and total negative $check slack (ps) at $corner with 5% OCV"
puts $out [format "worst %.1f, total %.1f" $worst $total]
puts $out ""
puts $out "Worst $check slack (ps) of each clock, by capturing register, and of each port group"
puts $out [format "%-26s %10s  %s" selection slack "startpoint -> endpoint"]
puts $out [join $rows \n]
foreach {name text} $paths {
  puts $out ""
  puts $out "Worst $check path: $name"
  puts $out [string trim $text \n]
}
close $out
file rename -force $report.new $report
puts [format "HANDOFF-TIMING %s %s %s at %s: worst %.1f ps, total %.1f ps" $level $mode $check $corner $worst $total]
