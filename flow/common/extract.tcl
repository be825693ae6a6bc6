# Parasitics of a routed level, read from its DEF
#
# The router's own extractor read the top's long clock trunk wires up to 7 ps
# a stage faster than the open extractor that sign-off runs on the same rules
# (T7, wb_tag[54] into lane 2: hold +15.1 ps against sign-off's +6.8 ps at FF).
# Every routed SPEF of the flow is therefore written by this script, so that
# repair, the views and flat timing see the wires as sign-off does.

foreach name {DEF SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}

source flow/common/asap7.tcl
read_asap7_lef
if {[info exists ::env(LANE_LEF)] && $::env(LANE_LEF) ne ""} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(DEF)

# Cut resistances of the kit's extraction correlation, in ohms
set rc_file [open $asap7_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "extract: no via resistance found in $asap7_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $::env(SPEF)
