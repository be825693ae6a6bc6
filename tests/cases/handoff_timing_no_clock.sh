#!/usr/bin/env bash
# A lane mode whose constraints create no clock: the hand-off timing report must refuse it and write nothing.
# Arguments: lane netlist, lane SPEF, work folder, the timing command.
set -euo pipefail
netlist="$1"
spef="$2"
work="$3"
timer="$4"
mkdir -p "$work"
rm -f "$work/report.rpt"
if LEVEL=vrf_lane MODE=func CORNER=SS NETLIST="$netlist" SPEF="$spef" SDC=tests/cases/handoff_timing_no_clock.sdc \
  PORT_GROUPS="wb_*" REPORT="$work/report.rpt" $timer flow/handoff/timing.tcl > "$work/no_clock.log" 2>&1; then
  echo "hand-off timing wrote a report for a lane mode with no clock"
  exit 1
fi
grep -q "defines no clock" "$work/no_clock.log" || { echo "hand-off timing failed, but not on the missing clock"; tail -3 "$work/no_clock.log"; exit 1; }
if [ -e "$work/report.rpt" ]; then
  echo "hand-off timing left a report behind for a lane mode with no clock"
  exit 1
fi
echo "hand-off timing refuses a lane mode with no clock"
