#!/usr/bin/env bash
# The shift-ir check's top log without slot 3's drop on VSS: the hand-off IR report must refuse it and write nothing.
# Arguments: build folder, the shift-ir check's folder, work folder, the timing command.
set -euo pipefail
build="$1"
shift_ir="$2"
work="$3"
timer="$4"
rm -rf "$work"
mkdir -p "$work/sim"
cp -p "$shift_ir/lane.log" "$shift_ir/top.log" "$work/"
cp -p "$shift_ir/sim/netlist.md5" "$work/sim/"
sed -i '/^SHIFT-IR top slot 3 VSS:/d' "$work/top.log"
if cmp -s "$shift_ir/top.log" "$work/top.log"; then
  echo "no drop of slot 3 on VSS to cut in $shift_ir/top.log"
  exit 1
fi
if LEVEL=vrf MODE=shift BUILD="$build" SHIFT_IR="$work" REPORT="$work/report.rpt" \
  $timer flow/handoff/ir.tcl > "$work/cut_slot.log" 2>&1; then
  echo "hand-off IR wrote a shift report without slot 3 on VSS"
  exit 1
fi
grep -q "no drop of slot 3 on VSS" "$work/cut_slot.log" || { echo "hand-off IR failed, but not on the missing slot"; tail -3 "$work/cut_slot.log"; exit 1; }
if [ -e "$work/report.rpt" ]; then
  echo "hand-off IR left a report behind"
  exit 1
fi
echo "hand-off IR refuses a shift log without slot 3 on VSS"
