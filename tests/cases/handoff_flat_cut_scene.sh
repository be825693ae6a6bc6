#!/usr/bin/env bash
# A flat run whose slack summary lost its last scene: the hand-off flat report must refuse it and write nothing.
# Arguments: the flat run's folder (flat_timing.log, reports/), work folder, the timing command. The layout
# files come from the environment, as for the report itself.
set -euo pipefail
flat="$1"
work="$2"
timer="$3"
rm -rf "$work"
mkdir -p "$work"
cp -r "$flat/reports" "$work/reports"
sed -i '/^capture_fast /d' "$work/reports/summary.rpt"
if cmp -s "$flat/reports/summary.rpt" "$work/reports/summary.rpt"; then
  echo "no capture_fast scene to cut in $flat/reports/summary.rpt"
  exit 1
fi
if FLAT_DIR="$work/reports" FLAT_LOG="$flat/flat_timing.log" REPORT="$work/report.rpt" \
  $timer flow/handoff/flat.tcl > "$work/cut_scene.log" 2>&1; then
  echo "hand-off flat timing wrote a report without the capture_fast scene"
  exit 1
fi
grep -q "no scene capture_fast" "$work/cut_scene.log" || { echo "hand-off flat timing failed, but not on the missing scene"; tail -3 "$work/cut_scene.log"; exit 1; }
if [ -e "$work/report.rpt" ]; then
  echo "hand-off flat timing left a report behind"
  exit 1
fi
echo "hand-off flat timing refuses a summary without the capture_fast scene"
