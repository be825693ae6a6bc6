# Extraction of a routed level

# Writes SPEF from a DEF through flow/common/extract.tcl in the open timer's
# session, and stops the stage when that fails.
proc extract_routed {def spef {lane_lef ""}} {
  set ::env(DEF) $def
  set ::env(SPEF) $spef
  set ::env(LANE_LEF) $lane_lef
  file delete -force $spef
  if {[catch {exec openroad -no_splash -threads 1 -exit flow/common/extract.tcl > $spef.log 2>@1} message]} {
    error "extraction of $def failed: $message (log $spef.log)"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $def wrote no parasitics (log $spef.log)"
  }
  puts "parasitics: $spef from $def"
}
