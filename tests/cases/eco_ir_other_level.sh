#!/usr/bin/env bash
# The ECO's sign-off result renamed to the release top's, as a run of signoff/vrf.toml would give:
# the ECO's hand-off IR report must refuse it and write nothing.
# Arguments: the view folder that make eco-handoff-ir or eco2-handoff-ir lays out, the ECO's sign-off
# run, work folder, the timing command, and the ECO's level (vrf_eco1 unless given).
set -euo pipefail
view="$1"
run="$2"
work="$3"
timer="$4"
level="${5:-vrf_eco1}"
rm -rf "$work"
mkdir -p "$work/run"
sed "s/\"name\": *\"$level\"/\"name\": \"vrf\"/" "$run/report.json" > "$work/run/report.json"
if cmp -s "$run/report.json" "$work/run/report.json"; then
  echo "the ECO's sign-off result in $run does not name $level"
  exit 1
fi
if LEVEL=$level MODE=func BUILD="$view" SIGNOFF_DIR="$work/run" REPORT="$work/report.rpt" \
  $timer flow/handoff/ir.tcl > "$work/other_level.log" 2>&1; then
  echo "the ECO's hand-off IR wrote a report from a sign-off run of the release top"
  exit 1
fi
grep -q "is a run of vrf, not of $level" "$work/other_level.log" || { echo "the ECO's hand-off IR failed, but not on the run's level"; tail -3 "$work/other_level.log"; exit 1; }
if [ -e "$work/report.rpt" ]; then
  echo "the ECO's hand-off IR left a report behind"
  exit 1
fi
echo "the ECO's hand-off IR refuses a sign-off run of the release top"
