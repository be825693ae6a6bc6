#!/usr/bin/env bash
# A lane DEF with one hold buffer renamed as if added by hand: the cell count must fail on it.
set -euo pipefail
lane_def="$1"
top_def="$2"
lane_lef="$3"
work="$4"
mkdir -p "$work"
name=$(awk '/^COMPONENTS/ { inside = 1 } inside && $1 == "-" && $2 ~ /^hold[0-9]+$/ { print $2; exit }' "$lane_def")
if [ -z "$name" ]; then
  echo "no hold buffer in $lane_def"
  exit 1
fi
sed -E "s/([ (])$name([ )])/\1manual_$name\2/g" "$lane_def" > "$work/unknown_cell.def"
if LANE_DEF="$work/unknown_cell.def" TOP_DEF="$top_def" LANE_LEF="$lane_lef" \
  openroad -no_splash -exit scripts/cell_counts.tcl > "$work/unknown_cell.log" 2>&1; then
  echo "cell count passed a lane with the unknown cell manual_$name"
  exit 1
fi
grep -q "^FAIL  vrf_lane: manual_$name .* fits no class" "$work/unknown_cell.log" || \
  { echo "cell count failed, but not on manual_$name"; tail -3 "$work/unknown_cell.log"; exit 1; }
echo "cell count refuses the lane with manual_$name"
