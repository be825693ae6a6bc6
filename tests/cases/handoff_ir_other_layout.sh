#!/usr/bin/env bash
# The lane's sign-off result with another hash for its final DEF, as a run on another layout would give:
# the hand-off IR report must refuse it and write nothing.
# Arguments: build folder, work folder, the timing command.
set -euo pipefail
build="$1"
work="$2"
timer="$3"
rm -rf "$work"
mkdir -p "$work/vrf_lane"
hash=$(sha256sum "$build/vrf_lane/final.def" | cut -d' ' -f1)
sed "s/$hash/$(printf '0%.0s' $(seq 64))/" "$build/signoff/vrf_lane/report.json" > "$work/vrf_lane/report.json"
if cmp -s "$build/signoff/vrf_lane/report.json" "$work/vrf_lane/report.json"; then
  echo "the lane's sign-off result in $build/signoff/vrf_lane names no final DEF of this layout"
  exit 1
fi
if LEVEL=vrf_lane MODE=func BUILD="$build" SIGNOFF_DIR="$work/vrf_lane" REPORT="$work/report.rpt" \
  $timer flow/handoff/ir.tcl > "$work/other_layout.log" 2>&1; then
  echo "hand-off IR wrote a report from a sign-off run on another layout"
  exit 1
fi
grep -q "was made on another layout" "$work/other_layout.log" || { echo "hand-off IR failed, but not on the layout"; tail -3 "$work/other_layout.log"; exit 1; }
if [ -e "$work/report.rpt" ]; then
  echo "hand-off IR left a report behind"
  exit 1
fi
echo "hand-off IR refuses a sign-off run on another layout"
