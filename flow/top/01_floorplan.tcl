# vrf floorplan

source flow/common/asap7.tcl
source flow/common/pins.tcl

set build $::env(BUILD)/vrf
set lane_views $::env(BUILD)/vrf_lane
set reports $build/reports/01_floorplan
file mkdir $reports

read_asap7_lef
read_lef $lane_views/vrf_lane.lef
read_asap7_liberty SS
read_liberty $lane_views/placement/vrf_lane_SS.lib
read_verilog $build/synth.v
link_design vrf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Lanes from west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
      error "macro [$inst getName] is not a lane"
    }
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap pair [lsort -integer -index 0 $lanes] {lindex $pair 1}]
if {[llength $lanes] != 8} {
  error "expected 8 lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# Outline
#
# The lanes stand in a row, 12 um apart at most. A lane's origin lies on a
# multiple of 0.144 um, so its M3 and M5 pins fall on the top's tracks. Below
# them the strip of about 40 um holds the top's logic; above them a band of at
# least 5 um holds the port buffers of opnd_ and wb_. The outer lanes end at the
# west and east die edges; at the north and south edges a margin of two rows
# keeps the edge pins clear of the rails.
set row 0.27
set margin 0.54
set channel_limit 12.0
set lane_pitch [expr {floor(($lane_width + $channel_limit) / 0.144 + 1e-6) * 0.144}]
set channel [expr {$lane_pitch - $lane_width}]
set strip_rows [expr {2 * round((40.0 - $margin) / $row / 2)}]
set lane_y [expr {$margin + $strip_rows * $row}]
set lane_top [expr {$lane_y + $lane_height}]
set band_rows [expr {int(ceil((5.0 - $margin) / $row - 1e-6))}]
set die_width [expr {ceil((7 * $lane_pitch + $lane_width) / 0.054 - 1e-6) * 0.054}]
set die_height [expr {$lane_top + $band_rows * $row + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]

# routing tracks at the kit's pitches; M2 has seven tracks in each 0.27 um row
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# M1 carries the cells' pins and rails, signals route on M2 to M7.
set_routing_layers -signal M2-M7

# Lanes
set index 0
foreach inst $lanes {
  place_macro -macro_name [$inst getName] -location [list [expr {$index * $lane_pitch}] $lane_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Well taps and end caps. Rows keep two rows clear of the lanes' edge pins, and
# the channels, narrower than 14 um, lose their rows: they carry only straps
# and wires.
set halo_y [expr {2 * $row}]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y $halo_y \
  -row_min_width 14

set outline [format "die %.3f x %.3f um, lanes %.3f x %.3f um at a pitch of %.3f um, channels %.3f um, strip %.3f um, band %.3f um" \
  $die_width $die_height $lane_width $lane_height $lane_pitch $channel $lane_y [expr {$die_height - $lane_top}]]
puts "outline: $outline"
set report [open $reports/outline.rpt w]
puts $report $outline
close $report

# North edge over the lanes
#
# Each opnd_ and wb_ port stands right above the lane pin that it reaches, on
# the same layer, so its buffer in the band sits on a straight vertical wire.
# The lane orders its pins by pipe and bit, and the ports follow. A port may
# reach its lane pin through one gate (a valid gated with a reset).
set die_top [um [[$block getDieArea] yMax]]
set north_pins {}
set port_gates {}
proc lane_pin_on {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match opnd_* $name] && ![string match wb_* $name]} {
    continue
  }
  set lane_pin [lane_pin_on [$bterm getNet]]
  if {$lane_pin eq ""} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [set found [lane_pin_on [$input getNet]]] ne ""} {
          set lane_pin $found
          lappend port_gates [$iterm getInst]
        }
      }
    }
  }
  if {$lane_pin eq ""} {
    error "port $name reaches no lane"
  }
  set box [$lane_pin getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set layer [[[lindex [[lindex [[$lane_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] -force_to_die_boundary
  lappend north_pins [list [[$lane_pin getInst] getName] $layer $x]
}

# South edge: dispatch, commit and the functional units' credits at the
# centre, under the rename and sequencer; the test pins at the west end, beside
# the clock unit.
set centre [expr {$die_width / 2.0}]
set dispatch {}
foreach field {disp_valid disp_ready disp_pipe disp_vd disp_vs1 disp_vs2 disp_src_en disp_masked commit_valid fu_credit} {
  lappend dispatch {*}[port_bits $field]
}
place_edge_pins $dispatch south [expr {$centre - 6.0}] [expr {$centre + 6.0}] {M3 M5}
set test {scan_clk scan_en test_mode}
foreach chain [lsort -integer [lmap bit [port_bits scan_in] {regsub {.*\[(\d+)\]} $bit {\1}}]] {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $test south 4.0 16.0 {M3 M5}

# West edge: the AXI4-Lite slave, axi_phase and the resets along the strip,
# and clk at the south end, where the clock unit sits.
set west {}
foreach field {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot s_axi_wvalid s_axi_wready s_axi_wdata
               s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
               s_axi_arprot s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp axi_phase rst_n axi_rst_n} {
  lappend west {*}[port_bits $field]
}
set west_step [expr {($lane_y - 8.0) / ([llength $west] - 1)}]
set index 0
foreach port $west {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  place_pin -pin_name $port -layer $layer -location [list 0 [expr {$lane_y - 4.0 - $index * $west_step}]] -force_to_die_boundary
  incr index
}
place_pin -pin_name clk -layer M6 -location {0 2.0} -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Pin pitch over each lane, by layer and together
set report [open $reports/pins.rpt w]
puts $report [format "%-8s %6s %10s %10s %10s" lane pins min_um mean_um layers]
foreach inst $lanes {
  set lane_name [$inst getName]
  set xs {}
  set by_layer {}
  foreach pin $north_pins {
    lassign $pin owner layer x
    if {$owner eq $lane_name} {
      lappend xs $x
      dict lappend by_layer $layer $x
    }
  }
  set xs [lsort -real $xs]
  set gaps {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    lappend gaps [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
  }
  set layer_pitch {}
  dict for {layer list} $by_layer {
    set list [lsort -real $list]
    lappend layer_pitch [format "%s:%.3f" $layer [expr {([lindex $list end] - [lindex $list 0]) / max(1, [llength $list] - 1)}]]
  }
  puts $report [format "%-8s %6d %10.3f %10.3f %s" $lane_name [llength $xs] [tcl::mathfunc::min {*}$gaps] \
    [expr {([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1)}] [join $layer_pitch " "]]
}
close $report

# Port buffers
#
# Every switching port gets a buffer of its own, which repair must not merge
# into the logic. The clocks wait for the tree, scan_en for its tree after
# stitching, and test_mode, held by case analysis, gets its buffer by hand.
read_sdc constraints/vrf/func.sdc
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered
hold_port_buffers
set_dont_touch [get_nets scan_en]

# The buffers are left at their pins, off the rows. Global placement places
# them, so they stay unplaced until then.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# The lanes block M1 to M6 below them, so the buffers of opnd_ and wb_ are held
# in the north band.
set band [odb::dbRegion_create $block north_band]
odb::dbBox_create $band 0 [expr {round(($lane_top + $halo_y) * $dbu)}] \
  [[$block getDieArea] xMax] [[$block getCoreArea] yMax]
set band_group [odb::dbGroup_create $band north_band]
set band_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match opnd_* $name] && ![string match wb_* $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      $band_group addInst $inst
      incr band_buffers
    }
  }
}
if {$band_buffers != [llength $north_pins]} {
  error "$band_buffers band buffers for [llength $north_pins] north ports"
}
puts "floorplan: $band_buffers port buffers held in the north band"

# A gate between a lane pin and its port's buffer joins them there, or it
# would take the lane's output across the lane to the strip and back.
foreach gate [lsort -unique $port_gates] {
  $band_group addInst $gate
}
puts "floorplan: [llength [lsort -unique $port_gates]] gates between lanes and port buffers held in the north band"

# checkpoint
write_db $build/01_floorplan.odb
write_def $build/01_floorplan.def
