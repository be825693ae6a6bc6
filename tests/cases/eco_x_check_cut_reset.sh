#!/usr/bin/env bash
# A top netlist in which the pair reset register of lanes 0 and 1 has lost its clear, as if the core reset net to
# it were cut: the lanes never see a reset, and the four-state run must show their outputs unknown.
set -euo pipefail
netlist="$1"
out="$2"
mkdir -p "$(dirname "$out")"
awk -v name='\\u_feed0.lane_rst_n$' '
  index($0, name) && $1 !~ /^TIE/ { inside = 1 }
  inside && sub(/\.RESETN\([^)]*\)/, ".RESETN(1'"'"'b1)") { inside = 0; cut++ }
  { print }
  END { exit cut == 1 ? 0 : 1 }
' "$netlist" > "$out" || { echo "no pair reset register with a RESETN pin for u_feed0 in $netlist"; exit 1; }
echo "u_feed0.lane_rst_n: RESETN tied high"
