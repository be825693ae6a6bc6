# Flat timing report of the block, from the reports of scripts/flat_timing.tcl

source flow/handoff/header.tcl

foreach name {FLAT_DIR FLAT_LOG TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hand-off flat timing: $name is not set"
  }
}
set flat_dir $::env(FLAT_DIR)
set report $::env(REPORT)
file delete $report
set modes {func shift capture}
set layout [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF)]

proc read_text {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "hand-off flat timing: $file is missing or empty"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Verdict of the flat run
set verdict {}
foreach line [split [read_text $::env(FLAT_LOG)] \n] {
  if {[string match "FLAT-TIMING PASS" $line] || [string match "FLAT-TIMING FAIL *" $line]} {
    lappend verdict $line
  }
}
if {[llength $verdict] == 0} {
  error "hand-off flat timing: $::env(FLAT_LOG) holds no verdict, so the flat run did not finish"
}

# Slack of every scene
set slack_rows {}
set lines [lrange [split [string trim [read_text $flat_dir/summary.rpt]] \n] 1 end]
foreach line $lines {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 3]]} {
    error "hand-off flat timing: unparsed line '$line' of $flat_dir/summary.rpt"
  }
  dict set slack_rows [lindex $line 0] $line
}
foreach mode $modes {
  foreach corner {slow fast} {
    if {![dict exists $slack_rows ${mode}_$corner]} {
      error "hand-off flat timing: no scene ${mode}_$corner in $flat_dir/summary.rpt"
    }
  }
}

# Insertion and skew, in the modes that run clk
set clock_lines [split [string trim [read_text $flat_dir/clock.rpt]] \n]
set clock_scenes {}
foreach line [lrange $clock_lines 1 end] {
  if {[string match "  earliest pin *" $line]} {
    continue
  }
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 5]]} {
    error "hand-off flat timing: unparsed line '$line' of $flat_dir/clock.rpt"
  }
  lappend clock_scenes [lindex $line 0]
}
foreach scene {func_slow func_fast capture_slow capture_fast} {
  if {$scene ni $clock_scenes} {
    error "hand-off flat timing: no clock figures of $scene in $flat_dir/clock.rpt"
  }
}

# Paths of one report, as a list of {group slack startpoint endpoint text}
proc read_paths {file} {
  set paths {}
  set text [read_text $file]
  set starts {}
  foreach range [regexp -all -inline -indices -line {^Startpoint: .*$} $text] {
    lappend starts [lindex $range 0]
  }
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set block [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {![regexp -line {^Startpoint: (\S+)} $block -> startpoint]
        || ![regexp -line {^Endpoint: (\S+)} $block -> endpoint]
        || ![regexp -line {^Path Group: (.+)$} $block -> group]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      error "hand-off flat timing: unparsed path [expr {$index + 1}] of $file"
    }
    lappend paths [list [string trim $group] $slack $startpoint $endpoint [string trimright $block]]
  }
  if {[llength $paths] == 0} {
    error "hand-off flat timing: no path in $file"
  }
  return $paths
}

# Worst path of each path group, and the worst path of each mode
set group_rows {}
set worst_paths {}
foreach mode $modes {
  foreach {check corner} {setup slow hold fast} {
    set scene ${mode}_$corner
    set worst {}
    set groups {}
    foreach path [read_paths $flat_dir/$scene.$check.rpt] {
      lassign $path group slack startpoint endpoint
      if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 1]} {
        dict set groups $group $path
      }
      if {[llength $worst] == 0 || $slack < [lindex $worst 1]} {
        set worst $path
      }
    }
    dict for {group path} $groups {
      lappend group_rows [format "%-13s %-6s %-14s %9.1f  %s -> %s" $scene $check $group [lindex $path 1] \
        [lindex $path 2] [lindex $path 3]]
    }
    lappend worst_paths "$mode, $check at [expr {$corner eq "slow" ? "SS" : "FF"}]" [lindex $worst 4]
  }
}

# Report
set out [open $report.new w]
puts $out [handoff_header "vrf flat timing, every lane's netlist and parasitics under the top" \
  "scripts/flat_timing.tcl (reports $flat_dir)" $layout {}]
puts $out "Verdict of the flat run (insertion within 595 ps, skew within 100 ps, no negative slack)"
puts $out [join $verdict \n]
puts $out ""
puts $out "Worst and total negative slack (ps), slow is SS and fast is FF, 5% OCV"
puts $out [lindex [split [read_text $flat_dir/summary.rpt] \n] 0]
foreach mode $modes {
  foreach corner {slow fast} {
    puts $out [format "%-14s %10.1f %12.1f %10.1f %12.1f" {*}[dict get $slack_rows ${mode}_$corner]]
  }
}
puts $out ""
puts $out "Insertion delay and skew of clk from the clk port (ps), to every register and register file macro"
puts $out [join $clock_lines \n]
puts $out ""
puts $out "Worst slack (ps) of each path group, setup at SS and hold at FF"
puts $out [format "%-13s %-6s %-14s %9s  %s" scene check group slack "startpoint -> endpoint"]
puts $out [join $group_rows \n]
foreach {name text} $worst_paths {
  puts $out ""
  puts $out "Worst path: $name"
  puts $out $text
}
close $out
file rename -force $report.new $report
puts "HANDOFF-FLAT [join $verdict {, }]"
