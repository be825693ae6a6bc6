# Repair of an ECO's new logic on the patched top, before routing
#
# The new cones come from synthesis with its own sizes and no wires, so their
# nets are buffered and their cells sized here at SS, as the release's
# placement stages do. Every net that the patch did not touch and every cell
# of the release is held as it is, and only the new cells and the repair's
# buffers move in the legalization that follows. ECO_DIR, ECO_LANE,
# ECO_PREFIX and ECO_SDC name the ECO's folder, the lane whose views it reads,
# the prefix of its new cells and the folder of the top's constraints.

source flow/common/asap7.tcl
source flow/common/timing.tcl

set eco $::env(ECO_DIR)
set lane_views $::env(ECO_LANE)
set prefix $::env(ECO_PREFIX)
set sdc_dir $::env(ECO_SDC)
set reports $eco/reports/01_repair
file mkdir $reports

read_db $eco/01_patch.odb
set slow [read_asap7_liberty SS]
read_liberty $lane_views/vrf_lane_SS.lib
lappend slow $lane_views/vrf_lane_SS.lib
set corners [dict create slow $slow]
set modes {func shift capture}
set ::clock_tree_built 1
read_mode_corners $sdc_dir $modes $corners
set_asap7_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* *DC_ASAP7* DHL* DLL*}

set block [ord::get_db_block]
set changed [dict create]
set file [open $eco/reports/01_patch/nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Hold what the patch left alone
set before [dict create]
set held_insts {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    continue
  }
  dict set before [$inst getName] 1
  if {![string match $prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "repair: [llength $held_nets] nets and every release cell held"

estimate_parasitics -placement
puts "repair: func setup at SS before: [format %.1f [worst_slack -max -scene func_slow]] ps"
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
puts "repair: func setup at SS after: [format %.1f [worst_slack -max -scene func_slow]] ps"

# Every net of a cell that the patch or the repair added is routed
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![string match $prefix* [$inst getName]]} {
    continue
  }
  lappend added $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [set net [$iterm getNet]] ne "NULL"} {
      dict set changed [$net getName] 1
    }
  }
}
set file [open $reports/nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    puts $file $name
  }
}
close $file
set file [open $reports/cells.txt w]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
puts "repair: [llength $added] cells added with the repair's, [dict size $changed] nets to route"

foreach object [concat $held_insts $held_nets] {
  $object setDoNotTouch 0
}

write_db $eco/01_repair.odb
write_def $eco/01_repair.def
