#!/usr/bin/env bash
# Every level rebuilt to GDS with its hand-off views, the sign-off runs of the
# lane and the top, the project's own checks, and last the hand-off IR reports,
# which take their figures from the sign-off runs and make shift-ir. Each step
# runs even when one before it failed; STEPS="x-check vt-check" runs only the
# steps named.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
threads="${THREADS:-8}"
only="${STEPS:-}"
logs="$build/signoff/logs"

checks="x-check vt-check scan-map scan-sim-lane scan-sim-top flat-timing floorplan-check placement-check shift-ir lane-ir-estimate handoff-ir"
all_steps="build signoff-vrf_lane signoff-vrf $checks"
for name in $only; do
  if [[ " $all_steps " != *" $name "* ]]; then
    echo "signoff.sh: no step $name (steps: $all_steps)"
    exit 2
  fi
done

mkdir -p "$logs"
names=()
results=()
seconds=()
failed=0

step() {
  local name="$1"
  shift
  if [ -n "$only" ] && [[ " $only " != *" $name "* ]]; then
    return
  fi
  local started=$SECONDS
  local result=pass
  echo "== $name"
  if ! "$@" > "$logs/$name.log" 2>&1; then
    result=FAIL
    failed=$((failed + 1))
  fi
  names+=("$name")
  results+=("$result")
  seconds+=($((SECONDS - started)))
  echo "   $result ($((SECONDS - started)) s), $logs/$name.log"
  if [ $result = FAIL ]; then
    tail -15 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

# A whole run passes only with exit status 0 and a last line that starts with
# SIGNOFF PASS and the level's name.
# The configurations name build/, so a run from any other build folder would
# judge the wrong layout, and fails.
signoff_step() {
  local level="$1"
  local log="$logs/signoff-$level.log"
  if [ "$(realpath -m "$build")" != "$(realpath -m build)" ]; then
    echo "signoff/$level.toml reads build/, but BUILD is $build"
    return 1
  fi
  signoff run "signoff/$level.toml" -j "$threads" --out "$build/signoff/$level" 2>&1
  local status=$?
  [ $status -eq 0 ] && [[ "$(tail -n 1 "$log")" == "SIGNOFF PASS $level:"* ]]
}

# A check fails when its make target is missing. A name that is only
# declared phony, with neither prerequisites nor a recipe, counts as missing,
# because make would pass it doing nothing.
check_step() {
  local target="$1"
  local database
  database=$(make -pq BUILD="$build" THREADS="$threads" 2>/dev/null)
  if ! awk -v target="$target:" '
      $1 == target { found = 1; if (NF > 1) rule = 1; next }
      found && /^$/ { found = 0 }
      found && /^\t/ { rule = 1 }
      END { exit !rule }' <<< "$database"; then
    echo "no make target $target"
    return 1
  fi
  make "$target" BUILD="$build" THREADS="$threads"
}

# every level to GDS, and the views
step build make all BUILD="$build" THREADS="$threads"

# the sign-off command, lane first
step signoff-vrf_lane signoff_step vrf_lane
step signoff-vrf signoff_step vrf

# own checks
for target in $checks; do
  step "$target" check_step "$target"
done

echo
printf '%-18s %-6s %8s\n' step result seconds
for index in "${!names[@]}"; do
  printf '%-18s %-6s %8d\n' "${names[$index]}" "${results[$index]}" "${seconds[$index]}"
done
echo "signoff.sh: $((${#names[@]} - failed)) passed, $failed failed"
if ((failed)) || ((${#names[@]} == 0)); then
  exit 1
fi
