#!/usr/bin/env bash
# A top DEF with one logic cell moved half a site east: the placement check must fail on it.
set -euo pipefail
def="$1"
lane_lef="$2"
work="$3"
shift 3
mkdir -p "$work"
awk '!moved && /^ *- / && / \+ PLACED \( / && !/FILLER|TAPCELL|vrf_lane/ {
       for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 27; break }
       moved = 1; print "moved: " $0 > "/dev/stderr" }
     { print }' "$def" > "$work/half_site.def"
if LEVEL=vrf DEF="$work/half_site.def" LANE_LEF="$lane_lef" "$@" scripts/check_placement.tcl > "$work/half_site.log" 2>&1; then
  echo "placement check passed a top with a cell half a site off its grid"
  exit 1
fi
grep -q "^PLACEMENT FAIL vrf: check_placement" "$work/half_site.log" || { echo "placement check failed, but not in check_placement"; tail -5 "$work/half_site.log"; exit 1; }
echo "placement check refuses the cell moved half a site"
