# Placed cells of the lane, the top and the block by the step that made them
#
# openroad -exit scripts/cell_counts.tcl with LANE_DEF, TOP_DEF and LANE_LEF in the environment.
#
# An instance is classed by its name, which tells which flow step inserted it,
# and by its master, which must be of the kind that step inserts. An instance
# that fits no class fails the run, so a new kind of cell from the flow is
# seen here before it is counted as logic.

source flow/common/asap7.tcl

proc fail {message} {
  puts "FAIL  $message"
  puts "CELL COUNTS FAIL"
  exit 1
}

# Classes that count as placed cells, in the order of the table
set placed_classes {logic tie scan_enable port_buffer clock_tree hold repair remap}
set other_classes {tap fill macro lane}

# Name patterns of the cells that the flow inserts
set clock_names {^clkbuf_ ^(clk_(root|trunk|centre|half|lanes|top_feed|top_pad|top_routed_pad|lane_pad|free_flops|free_pad)|scan_clk_(root|stop))[0-9]*(_repeater[0-9]*)?$ _clock[0-9]+$}

proc class_of {name master_name type} {
  global clock_names
  set buffer [regexp {^(BUF|HB)} $master_name]
  set buffer_or_inverter [regexp {^(BUF|INV|CKINV)} $master_name]
  if {$type eq "BLOCK"} {
    if {$master_name eq "vrf_lane"} {
      return lane
    }
    if {$master_name eq "fakeram7_128x64"} {
      return macro
    }
    return ""
  }
  if {![string match CORE* $type]} {
    return ""
  }
  if {[string match FILLER_* $name] && [regexp {^(FILLER|DECAP)} $master_name]} {
    return fill
  }
  if {[regexp {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} $name]} {
    return [expr {[string match TAPCELL* $master_name] ? "tap" : ""}]
  }
  if {[regexp {^(input|output)[0-9]+$|^scan_(in|out)_[0-9]+__buffer$|^test_mode_buffer[0-9]*$} $name]} {
    return [expr {$buffer ? "port_buffer" : ""}]
  }
  if {[regexp {^scan_en_tree[0-9]+_[0-9]+$} $name]} {
    return [expr {$buffer ? "scan_enable" : ""}]
  }
  foreach pattern $clock_names {
    if {[regexp $pattern $name]} {
      return [expr {$buffer_or_inverter ? "clock_tree" : ""}]
    }
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return [expr {$buffer ? "hold" : ""}]
  }
  # wire and max_length: buffers that repair_design puts on long wires
  if {[regexp {^(rebuffer|load_slew|wire|max_length)[0-9]+$} $name]} {
    return [expr {$buffer_or_inverter ? "repair" : ""}]
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return remap
  }

  # ECO 1 names the gates of its new cones after synthesis' cells.
  if {[regexp {^eco1_[0-9]+$} $name]} {
    return logic
  }

  # Ties come from synthesis and from the flow, which gives some pins a tie of their own.
  if {[regexp {^TIE(HI|LO)} $master_name]} {
    return tie
  }

  # Synthesis names its cells _N_, and its flops and the RTL's own cell
  # instances by their hierarchical path.
  if {[regexp {^_[0-9]+_$} $name] || [regexp {[.$\[]} $name]} {
    return logic
  }
  return ""
}

# Reads one level into a database of its own and returns its counts as a dict.
proc level_counts {level def extra_lefs} {
  global asap7_dir
  set db [odb::dbDatabase_create]
  set lefs [list $asap7_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    lappend lefs $asap7_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs $asap7_dir/lef/fakeram7_128x64.lef {*}$extra_lefs
  foreach lef $lefs {
    if {![file readable $lef]} {
      fail "no LEF $lef"
    }
    odb::read_lef $db $lef
  }
  if {![file readable $def]} {
    fail "no DEF $def"
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no design in $def"
  }

  set counts [dict create]
  set flops 0
  set unclassed 0
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set class [class_of [$inst getName] $master_name [$master getType]]
    if {$class eq ""} {
      if {$unclassed < 20} {
        puts "FAIL  $level: [$inst getName] ($master_name) fits no class"
      }
      incr unclassed
      continue
    }
    if {$class ne "lane" && $class ne "macro" && [$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail "$level: [$inst getName] is not placed"
    }
    dict incr counts $class
    if {$class eq "logic" && [$master isSequential]} {
      incr flops
    }
  }
  odb::dbDatabase_destroy $db
  if {$unclassed} {
    fail "$level: instances that fit no class: $unclassed"
  }
  dict set counts sequential $flops
  return $counts
}

foreach name {LANE_DEF TOP_DEF LANE_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[catch {
  set lane [level_counts vrf_lane $::env(LANE_DEF) {}]
  set top [level_counts vrf $::env(TOP_DEF) [list $::env(LANE_LEF)]]
} message]} {
  fail "read: $message"
}
if {![dict exists $top lane] || [dict get $top lane] != 8} {
  fail "the top holds [expr {[dict exists $top lane] ? [dict get $top lane] : 0}] lanes, not 8"
}

proc count {counts class} {
  expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}
}

# Each lane instance counts as the lane DEF
puts [format "%-13s %9s %9s %9s" class vrf_lane vrf block]
set lane_total 0
set top_total 0
foreach class [concat $placed_classes {placed sequential} $other_classes] {
  if {$class eq "placed"} {
    set lane_figure $lane_total
    set top_figure $top_total
  } else {
    set lane_figure [count $lane $class]
    set top_figure [count $top $class]
  }
  if {$class eq "lane"} {
    set block_figure $top_figure
  } else {
    set block_figure [expr {8 * $lane_figure + $top_figure}]
  }
  puts [format "%-13s %9d %9d %9d" $class $lane_figure $top_figure $block_figure]
  if {$class in $placed_classes} {
    incr lane_total $lane_figure
    incr top_total $top_figure
  }
}
puts "sources: $::env(LANE_DEF), $::env(TOP_DEF)"
puts "CELL COUNTS PASS"
