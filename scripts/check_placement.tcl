# Legal placement of a routed level, read from its DEF as sign-off reads it
#
# LEVEL (vrf_lane or vrf) and DEF in the environment; the top also needs the
# lane's abstract (LANE_LEF). Prints PLACEMENT PASS or PLACEMENT FAIL and exits
# 1 on a failure, also when the design can't be read or holds no placed cell.

source flow/common/asap7.tcl

set level $::env(LEVEL)
set def $::env(DEF)

proc fail {message} {
  puts "PLACEMENT FAIL $::level: $message"
  exit 1
}

if {[catch {
  read_asap7_lef
  if {$level eq "vrf"} {
    read_lef $::env(LANE_LEF)
  }
  read_def $def
} message]} {
  fail "read: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $def"
}

# cells and rows to judge
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set rows [llength [$block getRows]]
if {$cells == 0 || $rows == 0} {
  fail "$cells standard cells on $rows rows"
}
if {$unplaced} {
  fail "$unplaced of $cells standard cells unplaced"
}

# Overlaps, site and row alignment, rails and padding
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
puts "PLACEMENT PASS $level: $cells cells, fill included, on $rows rows"
exit 0
