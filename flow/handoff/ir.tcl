# Static IR drop report of one level in one mode: sign-off's power and ir checks in func, the shift-ir check in shift

package require json
source flow/handoff/header.tcl

foreach name {LEVEL MODE BUILD REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hand-off IR: $name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set build $::env(BUILD)
set report $::env(REPORT)
file delete $report

proc read_text {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "hand-off IR: $file is missing or empty"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc item_text {check name} {
  foreach item [dict get $check items] {
    if {[dict get $item name] eq $name} {
      return [format "%-10s %-5s %s" $name [dict get $item status] [dict get $item text]]
    }
  }
  error "hand-off IR: sign-off's [dict get $check name] check has no item $name"
}

# Figures of the IR report that the power grid analysis prints for one rail
proc rail_block {log} {
  set text [read_text $log]
  if {![regexp {#+ IR report #+\n([^#]*)\n#} $text -> block]} {
    error "hand-off IR: no IR report in $log"
  }
  foreach label {Net {Total power} {Worstcase IR drop} {Percentage drop}} {
    if {![regexp -line "^$label\\s*:" $block]} {
      error "hand-off IR: no '$label' line in the IR report of $log"
    }
  }
  return $block
}

set lines {}
set maker ""
set others {}

if {$mode eq "func"} {
  # The sign-off run must have judged exactly this layout: every file under
  # build/ that it read must equal the one here.
  set run $::env(SIGNOFF_DIR)
  set json $run/report.json
  set result [::json::json2dict [read_text $json]]
  foreach key {name verdict inputs checks} {
    if {![dict exists $result $key]} {
      error "hand-off IR: $json has no $key"
    }
  }
  if {[dict get $result name] ne $level} {
    error "hand-off IR: $json is a run of [dict get $result name], not of $level"
  }
  set compared 0
  dict for {file hash} [dict get $result inputs] {
    if {![string match build/* $file]} {
      continue
    }
    set here $build/[string range $file 6 end]
    if {![file readable $here] || [lindex [exec sha256sum $here] 0] ne $hash} {
      error "hand-off IR: sign-off run $run was made on another layout ($here differs from its $file)"
    }
    incr compared
  }
  if {$compared == 0} {
    error "hand-off IR: $json lists no layout file"
  }

  foreach name {power ir} {
    if {![dict exists $result checks $name items]} {
      error "hand-off IR: sign-off run $run has no $name check"
    }
    set check [dict get $result checks $name]
    dict set check name $name
    set $name $check
  }
  set figures [dict get $result figures]
  foreach figure {power_mw macro_power_mw ir_drop_pct ir_drop_mv} {
    if {![dict exists $figures $figure] || ![string is double -strict [dict get $figures $figure]]} {
      error "hand-off IR: sign-off run $run has no figure $figure"
    }
  }

  set layout [list $build/$level/final.def $build/$level/final.gds]
  set maker "sign-off run $run (signoff run signoff/$level.toml), its power and ir checks, through flow/handoff/ir.tcl"
  lappend others $json
  lappend lines "Sign-off run of [clock format [file mtime $json] -format {%Y-%m-%d %H:%M UTC} -gmt 1], verdict [dict get $result verdict]"
  lappend lines ""
  lappend lines "Power on sign-off's workload, mode func at SS (mW)"
  lappend lines [format "%-10s %-5s %s" item status text]
  foreach name {total annotated period/clk} {
    lappend lines [item_text $power $name]
  }
  lappend lines [format "total %.2f, of which macros %.2f" [dict get $figures power_mw] [dict get $figures macro_power_mw]]
  foreach note [dict get $power notes] {
    lappend lines "note: $note"
  }
  if {$level eq "vrf"} {
    if {![dict exists $result checks levels items]} {
      error "hand-off IR: sign-off run $run has no levels check, so the lanes' power is not known"
    }
    foreach item [dict get $result checks levels items] {
      lappend lines "lane run: [dict get $item name] [dict get $item status], [dict get $item text]"
    }
  }
  lappend lines ""
  lappend lines "Static IR drop at that power, per rail, and sign-off's limit for this level"
  lappend lines [format "%-10s %-5s %s" item status text]
  foreach rail {VDD VSS} {
    lappend lines [item_text $ir drop/$rail]
  }
  foreach note [dict get $ir notes] {
    lappend lines "note: $note"
  }
  foreach rail {VDD VSS} {
    lappend lines ""
    lappend lines "Power grid analysis of $rail ($run/ir/$rail.log)"
    lappend lines [rail_block $run/ir/$rail.log]
  }
} elseif {$mode eq "shift"} {
  # The shift-ir check's logs must be newer than the layout they read, and
  # its lane simulation must have read this lane's netlist.
  set shift_ir $::env(SHIFT_IR)
  set lane_log $shift_ir/lane.log
  set top_log $shift_ir/top.log
  set stamp [read_text $shift_ir/sim/netlist.md5]
  if {[lindex $stamp 0] ne [lindex [exec md5sum $build/vrf_lane/final.v] 0]} {
    error "hand-off IR: the shift simulation in $shift_ir/sim ran on another lane netlist than $build/vrf_lane/final.v"
  }
  set logs [list $lane_log]
  set levels vrf_lane
  if {$level eq "vrf"} {
    lappend logs $top_log
    lappend levels vrf
  }
  foreach log $logs {
    read_text $log
    foreach level_read $levels {
      foreach file [list $build/$level_read/final.def $build/$level_read/final.spef] {
        if {[file mtime $log] < [file mtime $file]} {
          error "hand-off IR: $log is older than $file, so the shift-ir check ran on another layout"
        }
      }
    }
  }
  set layout {}
  foreach level_read $levels {
    lappend layout $build/$level_read/final.def $build/$level_read/final.spef
  }
  set maker "make shift-ir (scripts/shift_ir, logs in $shift_ir), through flow/handoff/ir.tcl"
  set others [list $build/vrf_lane/final.v {*}$logs]

  # Lane at its worst shift edge
  set lane_lines {}
  foreach line [split [read_text $lane_log] \n] {
    if {[string match "SHIFT-IR lane *" $line]} {
      lappend lane_lines [string range $line 9 end]
    }
  }
  foreach rail {VDD VSS} {
    if {[lsearch -glob $lane_lines "lane $rail: *"] < 0} {
      error "hand-off IR: no drop on $rail in $lane_log"
    }
  }
  if {[lsearch -glob $lane_lines "lane P*"] < 0 && [lsearch -glob $lane_lines "lane F*"] < 0} {
    error "hand-off IR: $lane_log has no verdict, so the lane's shift-ir run did not finish"
  }
  lappend lines "Check run of [clock format [file mtime $lane_log] -format {%Y-%m-%d %H:%M UTC} -gmt 1] (lane)"
  lappend lines ""
  lappend lines "Lane alone, over one scan_clk period around the shift edge that toggles the most flops"
  lappend lines {*}$lane_lines

  if {$level eq "vrf"} {
    # Top with one pair shifting in each slot, and the lane's drop added
    set slots {}
    set sums {}
    set verdict {}
    foreach line [split [read_text $top_log] \n] {
      if {[regexp {^SHIFT-IR top slot (\d): (.*)$} $line -> slot text]} {
        dict set slots $slot $text
      } elseif {[regexp {^SHIFT-IR top slot (\d) (VDD|VSS): ([0-9.]+) mV at the shifting lanes, ([0-9.]+) mV at worst, lane adds ([0-9.]+) mV, sum ([0-9.]+) mV \(([0-9.]+)%\)$} \
                   $line -> slot rail shifting worst lane sum percent]} {
        dict set sums $slot $rail [list $worst $lane $sum $percent]
      } elseif {[string match "SHIFT-IR top slot *" $line]} {
        error "hand-off IR: unparsed line '$line' of $top_log"
      } elseif {[regexp {^SHIFT-IR (VDD|VSS) (lane|top|sum): } $line] || [regexp {^SHIFT-IR (PASS|FAIL)} $line]} {
        lappend verdict [string range $line 9 end]
      }
    }
    foreach slot {0 1 2 3} {
      if {![dict exists $slots $slot]} {
        error "hand-off IR: no slot $slot in $top_log"
      }
      foreach rail {VDD VSS} {
        if {![dict exists $sums $slot $rail]} {
          error "hand-off IR: no drop of slot $slot on $rail in $top_log"
        }
      }
    }
    if {[lsearch -glob $verdict "PASS"] < 0 && [lsearch -glob $verdict "FAIL*"] < 0} {
      error "hand-off IR: $top_log has no verdict, so the top's shift-ir run did not finish"
    }
    lappend lines ""
    lappend lines "Check run of [clock format [file mtime $top_log] -format {%Y-%m-%d %H:%M UTC} -gmt 1] (top)"
    lappend lines ""
    lappend lines "Slots: the lane pair that shifts and the power drawn"
    dict for {slot text} $slots {
      lappend lines "slot $slot: $text"
    }
    lappend lines ""
    lappend lines "Drop per slot and rail (mV), top grid to the lane pins, the lane's own drop added, and the sum in % of 0.63 V"
    lappend lines [format "%-5s %-4s %8s %8s %8s %8s" slot rail top lane sum percent]
    foreach slot {0 1 2 3} {
      foreach rail {VDD VSS} {
        lappend lines [format "%-5s %-4s %8.3f %8.3f %8.3f %7.3f%%" $slot $rail {*}[dict get $sums $slot $rail]]
      }
    }
    lappend lines ""
    lappend lines "Worst slot against the shares of each level"
    lappend lines {*}$verdict
  }
} else {
  error "hand-off IR: no mode $mode (func or shift)"
}

set out [open $report.new w]
puts $out [handoff_header "$level static IR drop, mode $mode" $maker $layout $others]
puts $out [join $lines \n]
close $out
file rename -force $report.new $report
puts "HANDOFF-IR $level $mode written"
