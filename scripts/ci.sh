#!/usr/bin/env bash
# The checks of every landing. Each step runs even when one before it failed;
# the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
threads="${THREADS:-8}"
log="$build/ci"
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - started)) s), last lines of $log/$name.log:"
    tail -25 "$log/$name.log" | sed 's/^/   | /'
  fi
}

# A sign-off run passes with SIGNOFF PARTIAL or OPEN (misses on the pending list), never with FAIL or ERROR.
signoff_step() {
  local output
  output=$(signoff run "$@" -j "$threads" 2>&1)
  local status=$?
  echo "$output"
  [ $status -eq 0 ] && echo "$output" | tail -1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# function: RTL, bench, mutants and coverage at both levels
step top-function signoff_step signoff/vrf.toml --only lock,design,bench,mutants,coverage --out "$build/signoff/ci_vrf"
step lane-function signoff_step signoff/vrf_lane.toml --only lock,design,bench,mutants,coverage --out "$build/signoff/ci_vrf_lane"

# ECO 1: the patches of eco/ applied to copies, then the lock, the design file and the bench on the copies
step eco-source make eco-src BUILD="$build"
step eco-function signoff_step signoff/vrf_eco1.toml --only lock,design,bench --out "$build/signoff/ci_vrf_eco1"

# Release 1.3: the patches of eco/eco2/ applied to copies of ECO 1's, then the lock, the design files and
# the benches of both levels on the copies
step eco2-source make eco2-src BUILD="$build"
step eco2-function signoff_step signoff/vrf_eco2.toml --only lock,design,bench --out "$build/signoff/ci_vrf_eco2"
step eco2-lane-function signoff_step signoff/vrf_lane_eco2.toml --only lock,design,bench \
  --out "$build/signoff/ci_vrf_lane_eco2"

# the lane's flow through placement, with its own checks, then equivalence with the RTL
step lane-place make lane-place THREADS="$threads"
step lane-equivalence make lane-eq THREADS="$threads"

# constraints and taps before routing, at every level
step lane-early signoff_step signoff/vrf_lane.toml --early "$build/vrf_lane/06_detail_place.def" --out "$build/signoff/ci_vrf_lane_early"
step top-synthesis make top-synth THREADS="$threads"
step top-early signoff_step signoff/vrf.toml --early "$build/vrf/synth.v" --out "$build/signoff/ci_vrf_early"

# floorplan and scan targets of the placed lane, and the check's own refusal of a bad lane
step lane-floorplan env LEVEL=vrf_lane DEF="$build/vrf_lane/06_detail_place.def" openroad -no_splash -exit scripts/check_floorplan.tcl
step floorplan-refuses bash tests/cases/floorplan_bad_orientation.sh "$build/vrf_lane/06_detail_place.def" "$log/cases"

echo "CI: $passed passed, $failed failed"
if ((failed)); then
  echo "failed: ${failures[*]}"
  exit 1
fi
