# ECO netlist patch on a routed database: the new cones go in beside what
# they connect to, the old ones are swept, and nothing that stays is moved.
# ECO_DIR, ECO_BASE and ECO_PREFIX name the ECO's folder, the database it
# patches and the prefix of its new cells and nets (ECO 1 on the release top
# unless given).

source flow/common/asap7.tcl

set build $::env(BUILD)
set eco [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build/eco1"}]
set base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build/vrf/final.odb"}]
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set reports $eco/reports/01_patch
file mkdir $reports

read_db $base
source $eco/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An endpoint's place: its cell's, or for an output port its pin's, or for a
# new register its clock sibling's
proc endpoint_centre {name} {
  global block eco_new_registers
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return [inst_centre $inst]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [inst_centre [$block findInst [lindex [lindex $eco_new_registers 0] 2]]]
}

# A net and every copy of it behind buffers
proc buffered_copies {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [net_loads [lindex $found $i]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $found} {
          lappend found $out
        }
      }
    }
  }
  return $found
}

# Where the change sits: the mean of the endpoints' pins
set sum_x 0
set sum_y 0
set count 0
foreach endpoint $eco_endpoints {
  lassign [endpoint_centre [lindex $endpoint 0]] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set anchor [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts "patch: the change centres on ([expr {[lindex $anchor 0] / double($dbu)}], [expr {[lindex $anchor 1] / double($dbu)}]) um"

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] 1
}

# Clock nets and gates are marked do-not-touch by the clock stage. The patch
# lifts the mark where it connects and restores it at the end.
set locked {}
proc unlock {object} {
  global locked
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend locked [list [expr {[string match *dbNet* $object] ? "net" : "inst"}] [$object getName]]
  }
}

# Leaves
#
# A leaf of the new logic is a register's output, a top-level input or a net
# that the database already has with the same function. It is
# taken from the buffered copy of that signal whose driver lies nearest the
# change.
set net_of [dict create]
foreach leaf $eco_leaves {
  set users [lindex $leaf end]
  lassign $leaf new_net kind name pin
  set candidates {}
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "patch: no register $name in the database" }
      lappend candidates [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "patch: no port $name in the database" }
      lappend candidates [$bterm getNet]
    }
    net {
      foreach net_name $name {
        if {[set net [$block findNet $net_name]] ne "NULL"} {
          lappend candidates $net
        }
      }
      if {![llength $candidates]} { error "patch: none of the nets $name is in the database" }
    }
    new {
      continue
    }
  }

  # The leaf's users, new registers at their clock sibling's place
  set sum_x 0
  set sum_y 0
  foreach user $users {
    lassign [endpoint_centre $user] x y
    incr sum_x $x
    incr sum_y $y
  }
  set near_x [expr {$sum_x / [llength $users]}]
  set near_y [expr {$sum_y / [llength $users]}]

  set best ""
  set best_distance -1
  foreach candidate $candidates {
    foreach copy [buffered_copies $candidate] {
      set driver [net_driver $copy]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      lassign [inst_centre [$driver getInst]] x y
      set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "patch: no driven net for the leaf $new_net" }
  dict set net_of $new_net $best
  touch $best
  puts "patch: leaf $new_net ($kind [lindex $name 0]) from net [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its users"
}

# New registers, clocked like a register of the same clock
set added {}
foreach register $eco_new_registers {
  lassign $register name master sibling outputs
  set sibling_inst [$block findInst $sibling]
  if {$sibling_inst eq "NULL"} { error "patch: no register $sibling to take the clock of $name from" }
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  set clock [[$sibling_inst findITerm CLK] getNet]
  set held [$clock isDoNotTouch]
  $clock setDoNotTouch 0
  [$inst findITerm CLK] connect $clock
  $clock setDoNotTouch $held
  touch $clock
  foreach output $outputs {
    lassign $output pin new_net
    set net [odb::dbNet_create $block ${prefix}_[string trim $new_net _]]
    [$inst findITerm $pin] connect $net
    dict set net_of $new_net $net
    touch $net
  }
  lappend added $inst
}

# Endpoints
#
# Each endpoint keeps the buffers in front of it, from the repair stages, and
# its first net behind them gets the new driver. Every load behind that net
# must be an endpoint of the same new signal or a gate of the old cones. Where
# the net also feeds other logic (an output port that only buffers a
# register's output, say), the endpoint's branch is moved to a net of its own
# for the new driver instead, and the old driver stays.
set old_drivers {}
set old_flavour [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin new_net
  if {$pin eq "<port>"} {
    set toward [$block findBTerm $name]
    set net [$toward getNet]
  } else {
    set inst [$block findInst $name]
    set toward [$inst findITerm $pin]
    set net [$toward getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_[string trim $new_net _]]
      $toward connect $net
    }
  }
  while {[set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
    set toward [[$driver getInst] findITerm A]
    set net [$toward getNet]
  }
  if {[dict exists $net_of $new_net]} {
    set taken [dict get $net_of $new_net]
    if {$taken ne $net} {
      unlock $net
      $toward disconnect
      $toward connect $taken
      touch $net
      touch $taken
      puts "patch: $name takes $new_net from [$taken getName]"
    }
    continue
  }
  set foreign ""
  foreach copy [buffered_copies $net] {
    foreach load [net_loads $copy] {
      set load_inst [$load getInst]
      set load_name [string map {\\ ""} [$load_inst getName]]
      if {[is_buffer $load_inst] || $load_name in $eco_old_gates} {
        continue
      }
      set ok 0
      foreach other $eco_endpoints {
        if {[lindex $other 0] eq $load_name && [lindex $other 1] eq [[$load getMTerm] getName]
            && [lindex $other 2] eq $new_net} {
          set ok 1
        }
      }
      if {!$ok} {
        set foreign "$load_name/[[$load getMTerm] getName]"
      }
    }
  }
  if {$foreign eq "" && [set driver [net_driver $net]] ne ""} {
    if {[[[$driver getInst] getMaster] isBlock] || [regexp {^(DFF|SDF|ICG)} [[[$driver getInst] getMaster] getName]]} {
      set foreign "the new logic"
    }
  }
  if {$foreign eq "" && [lsearch -exact [dict values $net_of] $net] >= 0} {
    set foreign "the new logic"
  }
  if {$foreign ne ""} {
    set split [odb::dbNet_create $block ${prefix}_split_[string trim $new_net _]]
    unlock $net
    $toward disconnect
    $toward connect $split
    touch $net
    touch $split
    dict set net_of $new_net $split
    puts "patch: $name takes $new_net on a net of its own, since $foreign also reads [$net getName]"
    continue
  }
  if {[set driver [net_driver $net]] ne ""} {
    regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> flavour
    dict set old_flavour [$net getName] $flavour
    lappend old_drivers [$driver getInst]
    unlock $net
    unlock [$driver getInst]
    $driver disconnect
  }
  dict set net_of $new_net $net
  touch $net
}

# Substitutions
#
# An old net whose function the change extends (a reset with one more term,
# say) keeps its buffers and every load, and its first net behind them gets
# the new driver.
if {![info exists eco_substitutions]} {
  set eco_substitutions {}
}
foreach substitution $eco_substitutions {
  lassign $substitution old_net new_net
  set net [$block findNet $old_net]
  if {$net eq "NULL"} { error "patch: no net $old_net to substitute in the database" }
  while {[set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[set driver [net_driver $net]] ne ""} {
    regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> flavour
    dict set old_flavour [$net getName] $flavour
    lappend old_drivers [$driver getInst]
    unlock $net
    unlock [$driver getInst]
    $driver disconnect
  }
  dict set net_of $new_net $net
  touch $net
  puts "patch: [$net getName] takes the function of $new_net"
}

# New gates
#
# A gate that takes over the net of an old driver takes that driver's
# threshold flavour too, since the repair stages chose it for the path (the
# capture enable's AO32 was SLVT).
foreach gate $eco_gates {
  lassign $gate name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix[string trimright $name _]]
  foreach connection $connections {
    lassign $connection pin new_net
    if {![dict exists $net_of $new_net]} {
      dict set net_of $new_net [odb::dbNet_create $block ${prefix}_[string trim $new_net _]]
    }
    set net [dict get $net_of $new_net]
    unlock $net
    [$inst findITerm $pin] connect $net
    touch $net
    if {[[$inst findITerm $pin] isOutputSignal] && [dict exists $old_flavour [$net getName]]} {
      set flavour [dict get $old_flavour [$net getName]]
      set twin [$db findMaster [regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour"]]
      if {$twin ne "NULL" && [$twin getName] ne $master} {
        $inst swapMaster $twin
        puts "patch: [$inst getName] takes the old driver's flavour, [$twin getName]"
      }
    }
  }
  lappend added $inst
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} { error "patch: [$inst getName]/[[$iterm getMTerm] getName] is left open" }
  }
}

# Sweep
#
# An old gate goes once nothing reads it, and its inputs' drivers are looked
# at in turn. Registers, clock gates and blocks stay.
set removed {}
set gone [dict create]
set queue $old_drivers
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $gone $inst] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set read 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
        set read 1
      }
    }
  }
  if {$read} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
    unlock $net
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  lappend removed [$inst getName]
  dict set gone $inst 1
  unlock $inst
  odb::dbInst_destroy $inst
  foreach net $inputs {
    touch $net
    if {[set driver [net_driver $net]] ne ""} {
      lappend queue [$driver getInst]
    }
  }
}
puts "patch: [llength $removed] old gates swept: [lsort $removed]"

# Placement
#
# Each new cell takes the run of fillers nearest the centre of what it
# connects to, in a row of the right width, with the row's orientation. Only
# fillers are removed, and the gaps left beside the new cells are filled again
# by the final stage.
proc connected_centre {inst} {
  global anchor
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set others [net_driver $net]
    } else {
      set others [net_loads $net]
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [inst_centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return $anchor
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set filler_at [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend filler_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}

set removed_fillers {}
# Rows within 20 um of the target are searched first, and wider bands only
# where those have no room, as over a lane, which has no rows.
proc take_fillers {inst target} {
  global filler_at rows removed_fillers dbu
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost -1
  for {set reach 20} {$best eq "" && $reach <= 640} {set reach [expr {$reach * 2}]} {
    dict for {y fillers} $filler_at {
      if {abs($y - $ty) > $reach * $dbu || ![dict exists $rows $y]} {
        continue
      }
      set row [dict get $rows $y]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set sorted [lsort -integer -index 0 $fillers]
      set run_start -1
      set run_end -1
      set runs {}
      foreach filler $sorted {
        lassign $filler x0 x1
        if {$x0 == $run_end} {
          set run_end $x1
        } else {
          if {$run_start >= 0} { lappend runs [list $run_start $run_end] }
          set run_start $x0
          set run_end $x1
        }
      }
      if {$run_start >= 0} { lappend runs [list $run_start $run_end] }
      foreach run $runs {
        lassign $run x0 x1
        if {$x1 - $x0 < $width} {
          continue
        }
        set x [expr {max($x0, min($x1 - $width, $tx - $width / 2))}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $x0} { incr x $site }
        if {$x + $width > $x1} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best [list $x $y]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} { error "patch: no room for [$inst getName] near the change" }
  lassign $best x y
  set kept {}
  foreach filler [dict get $filler_at $y] {
    lassign $filler x0 x1 filler_inst
    if {$x0 < $x + $width && $x1 > $x} {
      lappend removed_fillers [$filler_inst getName]
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  dict set filler_at $y $kept
  set row [dict get $rows $y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Cells whose pins reach placed cells go first, so that the others can follow
# them.
set pending $added
for {set pass 0} {$pass < 3 && [llength $pending]} {incr pass} {
  set later {}
  foreach inst $pending {
    set placed_neighbours 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
            set placed_neighbours 1
          }
        }
      }
    }
    if {!$placed_neighbours && $pass < 2} {
      lappend later $inst
      continue
    }
    take_fillers $inst [connected_centre $inst]
  }
  set pending $later
}
check_placement

# Every net whose pins changed is routed again.
set nets_file [open $reports/nets.txt w]
dict for {name value} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets_file $name
}
close $nets_file

set file [open $reports/cells.txt w]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name [lsort $removed] {
  puts $file "removed $name [lindex [dict get $start_cells $name] 1]"
}
foreach name [lsort $removed_fillers] {
  puts $file "removed_filler $name [lindex [dict get $start_cells $name] 1]"
}
close $file
puts "patch: [llength $added] cells added, [llength $removed] gates swept, [llength $removed_fillers] fillers removed,\
  [dict size $changed_nets] nets to route"

foreach object $locked {
  lassign $object kind name
  set found [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$found ne "NULL"} {
    $found setDoNotTouch 1
  }
}

write_db $eco/01_patch.odb
write_def $eco/01_patch.def
