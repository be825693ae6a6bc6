# Header lines of the hand-off reports

# Title, the script or run that made the report, the layout files it read
# with their md5, other inputs with theirs, the commit and the date.
proc handoff_header {title maker layout others} {
  set lines [list "# $title" "# made by $maker"]
  if {[info exists ::env(HANDOFF_TARGET)] && $::env(HANDOFF_TARGET) ne ""} {
    lappend lines "# make target $::env(HANDOFF_TARGET)"
  }
  foreach {label files} [list layout $layout input $others] {
    foreach file $files {
      lappend lines "# $label [file normalize $file] md5 [lindex [exec md5sum $file] 0]"
    }
  }
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "none (not a git checkout)"
  }
  lappend lines "# commit $commit"
  lappend lines "# date [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]"
  return [join $lines \n]\n
}
