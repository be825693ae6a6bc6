# Phase-to-lane scan map from the stitched lane and top
#
# openroad -exit scripts/scan_map.tcl with LANE_DEF, TOP_DEF, LANE_LEF and MAP_DIR in the environment.
# Writes MAP_DIR/scan_map.csv and scan_map.rst only when every chain is traced from its scan_in pin to its
# scan_out pin and every scan flop sits on one chain.
#
# A chain link may pass buffers, inverters and delay cells. The select from
# the odd lanes to scan_out[7:0] may pass any combinational cell. Inversion is
# taken from the cell's function name: INV, NAND, NOR and names ending in I
# invert, XOR and XNOR cannot be traced, the others do not invert.

source flow/common/asap7.tcl

proc fail {message} {
  puts "FAIL  $message"
  puts "SCAN MAP FAIL"
  exit 1
}

foreach name {LANE_DEF TOP_DEF LANE_LEF MAP_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set map_dir $::env(MAP_DIR)
file delete $map_dir/scan_map.csv $map_dir/scan_map.rst

# Reads one level into a database of its own and returns its block.
proc read_level {def extra_lefs} {
  global asap7_dir
  set db [odb::dbDatabase_create]
  set lefs [list $asap7_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    lappend lefs $asap7_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs $asap7_dir/lef/fakeram7_128x64.lef {*}$extra_lefs
  foreach file [concat $lefs [list $def]] {
    if {![file readable $file]} {
      fail "no file $file"
    }
  }
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no design in $def"
  }
  return [$chip getBlock]
}

proc cell_function {master} {
  if {![regexp {^([A-Z0-9]+?)x[p0-9]} [$master getName] -> function]} {
    return ""
  }
  return $function
}

proc is_buffer {master} {
  regexp {^(BUF|INV|HB[0-9])} [cell_function $master]
}

proc is_sequential {master} {
  regexp {^(DFF|SDF|DHL|DLL|ICG)} [cell_function $master]
}

proc inverts {master} {
  set function [cell_function $master]
  if {$function eq "" || [regexp {^X(N)?OR} $function]} {
    fail "cannot tell whether [$master getName] inverts"
  }
  expr {[regexp {^(INV|NAND|NOR)} $function] || [string match *I $function]}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Where a net leads through buffers, inverters and delay cells, as
# {kind object inverted}: kind is si (a scan flop's SI pin), port (a scan_out
# port) or block (a lane's scan_in pin). Functional loads are left out.
proc chain_ends {net} {
  set ends {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ends [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend ends [list block $iterm $inverted]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list si $iterm $inverted]
      } elseif {[is_buffer $master]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ [inverts $master]}]]
        }
      }
    }
  }
  return $ends
}

# Follows one chain from an input port to an output port and returns
# {flops inverted}. Each flop goes into the array chained.
proc trace_chain {block in_port out_port} {
  upvar #0 chained chained
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "[$block getName]: no net on $in_port"
  }
  set net [$bterm getNet]
  set flops 0
  set inverted 0
  set last $in_port
  while {1} {
    set ends [chain_ends $net]
    if {[llength $ends] != 1} {
      set names [lmap end $ends {
        expr {[lindex $end 0] eq "port" ? [[lindex $end 1] getName] : [pin_label [lindex $end 1]]}
      }]
      fail "[$block getName] chain $in_port: after $last it leads to [llength $ends] scan inputs or ports ($names)"
    }
    lassign [lindex $ends 0] kind object link_inverted
    set inverted [expr {$inverted ^ $link_inverted}]
    if {$kind eq "port"} {
      if {[$object getName] ne $out_port} {
        fail "[$block getName] chain $in_port: ends at [$object getName], not $out_port"
      }
      return [list $flops $inverted]
    }
    if {$kind ne "si"} {
      fail "[$block getName] chain $in_port: after $last it reaches [pin_label $object]"
    }
    set flop [$object getInst]
    set last [$flop getName]
    if {[info exists chained([$block getName]/$last)]} {
      fail "[$block getName] chain $in_port: $last is reached twice"
    }
    set chained([$block getName]/$last) $in_port
    incr flops
    set out [output_iterm $flop]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      fail "[$block getName] chain $in_port: $last drives no net"
    }
    if {[[$out getMTerm] getName] eq "QN"} {
      set inverted [expr {!$inverted}]
    }
    set net [$out getNet]
  }
}

# Every scan flop must sit on a chain.
proc check_all_chained {block} {
  upvar #0 chained chained
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    incr scan_flops
    if {![info exists chained([$block getName]/[$inst getName])]} {
      fail "[$block getName]: scan flop [$inst getName] is on no chain"
    }
  }
  return $scan_flops
}

if {[catch {
  set lane [read_level $::env(LANE_DEF) {}]
  set top [read_level $::env(TOP_DEF) [list $::env(LANE_LEF)]]
} message]} {
  fail "read: $message"
}
set chains [llength [lsearch -all -glob [lmap bterm [$lane getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains != 8} {
  fail "the lane has $chains scan inputs, not 8"
}

# lane chains
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [trace_chain $lane "scan_in\[$chain\]" "scan_out\[$chain\]"] lane_flops($chain) lane_inverted($chain)
}
set lane_scan_flops [check_all_chained $lane]

# lanes in the top
for {set index 0} {$index < 8} {incr index} {
  set lane_inst($index) [$top findInst u_lane$index]
  if {$lane_inst($index) eq "NULL" || [[$lane_inst($index) getMaster] getName] ne "vrf_lane"} {
    fail "the top has no lane u_lane$index"
  }
}

proc lane_net {index pin} {
  upvar #0 lane_inst lane_inst
  set iterm [$lane_inst($index) findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "u_lane$index/$pin is not connected"
  }
  return [$iterm getNet]
}

# Ports that a net reaches through combinational cells, as {port inverted}
proc select_ports {net} {
  set ports {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      if {[dict get $seen $net] != $inverted} {
        fail "[$net getName] is reached both inverted and not"
      }
      continue
    }
    dict set seen $net $inverted
    if {[dict size $seen] > 200} {
      fail "the scan_out select from [$net getName] spreads over more than 200 nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [is_sequential $master]} {
        continue
      }
      set out [output_iterm [$iterm getInst]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$inverted ^ [inverts $master]}]]
      }
    }
  }
  return $ports
}

# pair chains: scan_in[c] to lane 2p, lane 2p to lane 2p+1, lane 2p+1 through the select to scan_out[c]
set rows {}
for {set pair 0} {$pair < 4} {incr pair} {
  set even [expr {2 * $pair}]
  set odd [expr {2 * $pair + 1}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set in_pin "scan_in\[$chain\]"
    set out_pin "scan_out\[$chain\]"

    set feed ""
    foreach end [chain_ends [[$top findBTerm $in_pin] getNet]] {
      lassign $end kind object inverted
      if {$kind eq "block" && [pin_label $object] eq "u_lane$even/$in_pin"} {
        set feed $inverted
      }
    }
    if {$feed eq ""} {
      fail "$in_pin does not reach u_lane$even/$in_pin"
    }

    set ends [chain_ends [lane_net $even $out_pin]]
    lassign [lindex $ends 0] kind object link
    if {[llength $ends] != 1 || $kind ne "block" || [pin_label $object] ne "u_lane$odd/$in_pin"} {
      fail "u_lane$even/$out_pin does not lead to u_lane$odd/$in_pin alone"
    }

    set ports [select_ports [lane_net $odd $out_pin]]
    if {[llength $ports] != 1 || [lindex $ports 0 0] ne $out_pin} {
      fail "u_lane$odd/$out_pin reaches the ports {$ports}, not $out_pin alone"
    }
    set select [lindex $ports 0 1]

    set flops [expr {2 * $lane_flops($chain)}]
    set inverted [expr {$feed ^ $lane_inverted($chain) ^ $link ^ $lane_inverted($chain) ^ $select}]
    lappend rows [list $pair scan_phase$pair "$even $odd" $in_pin $chain $out_pin $flops [expr {$inverted ? "yes" : "no"}]]
  }
}

# the top's own chains
for {set chain 0} {$chain < 8} {incr chain} {
  set in_pin "scan_in\[[expr {8 + $chain}]\]"
  set out_pin "scan_out\[[expr {8 + $chain}]\]"
  lassign [trace_chain $top $in_pin $out_pin] flops inverted
  lappend rows [list top scan_phase_top - $in_pin $chain $out_pin $flops [expr {$inverted ? "yes" : "no"}]]
}
set top_scan_flops [check_all_chained $top]

# map files
set header {phase clock lanes scan_in chain scan_out length inverted}
file mkdir $map_dir
set csv [open $map_dir/scan_map.csv w]
puts $csv [join $header ,]
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv

set widths {5 14 5 11 5 12 6 8}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set rst [open $map_dir/scan_map.rst w]
puts $rst "Phase-to-lane scan map"
puts $rst "======================"
puts $rst ""
puts $rst "Written from the lane's [file tail $::env(LANE_DEF)] and the top's [file tail $::env(TOP_DEF)]."
puts $rst "A pair's chain c runs through chain c of its even lane and then of its odd lane."
puts $rst "Each lane has $lane_scan_flops scan flops and the top $top_scan_flops, all on chains."
puts $rst "The length counts flops from scan_in to scan_out, and a chain marked inverted"
puts $rst "delivers the complement of what entered."
if {[info exists ::env(CAPTURE_NOTE)] && $::env(CAPTURE_NOTE) ne ""} {
  puts $rst ""
  puts $rst $::env(CAPTURE_NOTE)
}
puts $rst ""
puts $rst $rule
puts $rst [join [lmap word $header width $widths {format %-${width}s $word}] "  "]
puts $rst $rule
foreach row $rows {
  puts $rst [string trimright [join [lmap word $row width $widths {format %-${width}s $word}] "  "]]
}
puts $rst $rule
close $rst

foreach row [concat [list $header] $rows] {
  puts [join [lmap word $row width $widths {format %-${width}s $word}] "  "]
}
puts "lane scan flops $lane_scan_flops, top scan flops $top_scan_flops"
puts "SCAN MAP PASS: [llength $rows] chains, $map_dir/scan_map.csv"
