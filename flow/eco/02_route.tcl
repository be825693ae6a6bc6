# ECO routing of the changed nets alone
#
# The router reroutes neighbours and clock trunks whatever their wire type,
# and the top's clock insertion rests on the routed trunk. So this session
# reads the patched DEF, turns the wires of every other net into special
# wires, which the router keeps as they are and routes around, and routes only
# the nets that the patch left open. flow/eco/splice.py then puts their wires
# into the patched DEF. ECO_DIR is the ECO's folder, ECO_LEF the blocks'
# LEF, if any, and ECO_TOP_LAYER the level's top routing layer (ECO 1's, the
# release lane's and M7 unless given). ECO_STAGE names the stage whose DEF,
# nets and cells it takes (01_patch unless given).
#
# Where many cells go in, held wires over their pins can leave a pin with no
# access point. ECO_RIPUP (in um, none unless given) then routes again every
# signal net, clocks aside, with a wire on M1 to M3 within that distance of a
# new cell. reports/02_route/nets.txt lists every net routed here.

source flow/common/asap7.tcl

set build $::env(BUILD)
set eco [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build/eco1"}]
set block_lef [expr {[info exists ::env(ECO_LEF)] ? $::env(ECO_LEF) : "$build/vrf_lane/vrf_lane.lef"}]
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M7"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "01_patch"}]
set reports $eco/reports/02_route
file mkdir $reports

read_asap7_lef
if {$block_lef ne ""} {
  read_lef $block_lef
}
read_def $eco/$stage.def
set block [ord::get_db_block]

set to_route [dict create]
set file [open $eco/reports/$stage/nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set to_route $name 1
}
close $file

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

# Neighbours of the new cells, by a grid of 2 um buckets
set ripped 0
if {[info exists ::env(ECO_RIPUP)] && $::env(ECO_RIPUP) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(ECO_RIPUP) * $dbu)}]
  set bucket [expr {2 * $dbu}]
  set near [dict create]
  set file [open $eco/reports/$stage/cells.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[lindex $line 0] ne "added"} {
      continue
    }
    set box [[$block findInst [lindex $line 1]] getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend near $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  close $file
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set hit 0
    $shape_iterator begin $wire
    while {!$hit && [$shape_iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      set box [$shape getBox]
      for {set bx [expr {[$box xMin] / $bucket}]} {!$hit && $bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {!$hit && $by <= [$box yMax] / $bucket} {incr by} {
          if {![dict exists $near $bx,$by]} {
            continue
          }
          foreach area [dict get $near $bx,$by] {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      dict set to_route [$net getName] 1
      incr ripped
    }
  }
}
puts "route: $ripped neighbours of the new cells to route again"

set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as $boxes special shapes, [dict size $to_route] nets to route"

set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -verbose -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Only the nets to route may carry regular wires now.
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $to_route [$net getName]]} {
    error "route: [$net getName] was routed but is not a changed net"
  }
  incr routed
}
puts "route: $routed nets routed"
set file [open $reports/nets.txt w]
foreach name [lsort [dict keys $to_route]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
write_def $reports/routed.def
