# ECO 1 routing of the changed nets alone
#
# The router reroutes neighbours and clock trunks whatever their wire type,
# and the top's clock insertion rests on the routed trunk. So this session
# reads the patched DEF, turns the wires of every other net into special
# wires, which the router keeps as they are and routes around, and routes only
# the nets that the patch left open. flow/eco/splice.py then puts their wires
# into the patched DEF.

source flow/common/asap7.tcl

set build $::env(BUILD)
set eco $build/eco1
set reports $eco/reports/02_route
file mkdir $reports

read_asap7_lef
read_lef $build/vrf_lane/vrf_lane.lef
read_def $eco/01_patch.def
set block [ord::get_db_block]

set to_route [dict create]
set file [open $eco/reports/01_patch/nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set to_route $name 1
}
close $file

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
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

set_routing_layers -signal M2-M7 -clock M2-M7
global_route -verbose -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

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
write_def $reports/routed.def
