#!/usr/bin/env bash
# Release 1.3: its lane and top laid out again to GDS with their hand-off
# views (and ECO 1's top, whose DEF the top's [frozen] check starts from), the
# sign-off runs and release runs of both levels, and the project's own checks
# on release 1.3's block (the eco2-* targets, which run each check in the
# tree of build/eco2). Releases 1.1 and 1.2 keep the release runs of their
# records. Each step runs even when one before it failed; STEPS="eco2-x-check
# eco2-vt-check" runs only the steps named.
#
# The sign-off runs, the release runs and the long simulations go side by
# side in two rounds, as below. A sign-off run passes on SIGNOFF
# PASS. It is OPEN, and no failure, when all that it leaves open or fails is
# the level's 'tool:' rows of signoff/pending; a release run allows nothing
# open, so there that is a FAIL on those rows alone.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
threads="${THREADS:-8}"
only="${STEPS:-}"
logs="$build/signoff/logs"

checks="eco2-x-check eco2-vt-check eco2-clock-eq eco2-scan-map eco2-scan-sim-lane eco2-scan-sim-top eco2-floorplan-check \
eco2-placement-check eco2-shift-ir eco2-lane-ir-estimate eco2-flat-timing eco2-bench eco2-capture-sim eco2-handoff-ir"
signoff_steps="signoff-vrf_lane_eco2 signoff-vrf_eco2"
release_steps="release-vrf_lane_eco2 release-vrf_eco2"
all_steps="build $signoff_steps $release_steps $checks"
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

wanted() {
  [ -z "$only" ] || [[ " $only " == *" $1 "* ]]
}

# Runs a step in the background; finish_steps collects it.
declare -A started
declare -A pids
start_step() {
  local name="$1"
  shift
  wanted "$name" || return 0
  echo "== $name (started)"
  started[$name]=$SECONDS
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status" ) &
  pids[$name]=$!
}

finish_steps() {
  local name
  for name in "$@"; do
    [ -n "${pids[$name]:-}" ] || continue
    wait "${pids[$name]}"
    local status
    status=$(cat "$logs/$name.status" 2>/dev/null || echo 1)
    record "$name" "$status" $((SECONDS - ${started[$name]}))
    unset "pids[$name]"
  done
}

record() {
  local name="$1" status="$2" took="$3"
  local result=pass
  case $status in
    0) result=pass ;;
    3) result=OPEN ;;
    *) result=FAIL; failed=$((failed + 1)) ;;
  esac
  names+=("$name")
  results+=("$result")
  seconds+=("$took")
  echo "   $name: $result ($took s), $logs/$name.log"
  if [ "$result" != pass ]; then
    tail -15 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

step() {
  local name="$1"
  shift
  wanted "$name" || return 0
  echo "== $name"
  local begun=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  record "$name" $? $((SECONDS - begun))
}

# The checks that a level leaves to its 'tool:' rows of signoff/pending
tool_rows() {
  awk -v level="$1" '{ split($1, item, ":") } item[1] == level && $2 == "tool:" { print item[2] }' signoff/pending | sort -u
}

# Exit status 0 on SIGNOFF PASS, 3 when only the level's 'tool:' rows stand
# open (or, in a release run, fail), 1 otherwise. The configurations name
# build/, so a run from any other build folder would judge the wrong layout,
# and fails.
signoff_step() {
  local level="$1"
  local kind="$2"
  local out="$build/signoff/$level"
  local flags=()
  if [ "$kind" = release ]; then
    out="$build/signoff/${level}_release"
    flags=(--release)
  fi
  if [ "$(realpath -m "$build")" != "$(realpath -m build)" ]; then
    echo "signoff/$level.toml reads build/, but BUILD is $build"
    return 1
  fi
  local output status
  output=$(signoff run "signoff/$level.toml" "${flags[@]}" -j "$run_threads" --out "$out" 2>&1)
  status=$?
  echo "$output"
  local last
  last=$(echo "$output" | tail -n 1)
  if [ $status -eq 0 ] && [[ "$last" == "SIGNOFF PASS $level:"* ]]; then
    return 0
  fi
  local word list
  if [ "$kind" = release ]; then
    word=failed
  else
    word=open
  fi
  [[ "$last" == "SIGNOFF OPEN $level "* || "$last" == "SIGNOFF FAIL $level "* ]] || return 1
  list=$(echo "$last" | sed -n "s/.*; $word: \([^;]*\).*/\1/p" | tr -d ' ' | tr ',' '\n' | sort -u)
  if [ "$kind" != release ] && [[ "$last" == "SIGNOFF FAIL"* ]]; then
    return 1
  fi
  if [ "$kind" = release ] && echo "$last" | grep -q '; open: '; then
    return 1
  fi
  if [ -n "$list" ] && [ "$list" = "$(tool_rows "$level")" ]; then
    echo "signoff.sh: $level is $word only on its 'tool:' rows: $(echo $list)"
    return 3
  fi
  return 1
}

# A check fails when its make target is missing. A name that is only
# declared phony, with neither prerequisites nor a recipe, counts as missing,
# because make would pass it doing nothing.
check_step() {
  local target="$1"
  local database
  database=$(make -pq BUILD="$build" 2>/dev/null)
  if ! awk -v target="$target:" '
      $1 == target { found = 1; if (NF > 1) rule = 1; next }
      found && /^$/ { found = 0 }
      found && /^\t/ { rule = 1 }
      END { exit !rule }' <<< "$database"; then
    echo "no make target $target"
    return 1
  fi
  make "$target" BUILD="$build" THREADS="$run_threads" TOP_THREADS="$run_threads" LANE_THREADS="$run_threads"
}

# ECO 1's top, then release 1.3's lane and top with their views
step build make eco eco2-views BUILD="$build" THREADS="$threads"

# The top's sign-off runs read the lane's own run (its power and its level
# check), so the lane's whole run goes first, beside the short checks and the
# bench. Then the top's whole run and the lane's release run go side by side
# with the two scan simulations and the shift IR check. Last come the top's
# release run, and beside it the hand-off IR reports, which read the sign-off
# runs and the shift IR check, and the capture simulation.
run_threads=$(( threads / 2 > 1 ? threads / 2 : 1 ))
start_step signoff-vrf_lane_eco2 signoff_step vrf_lane_eco2 whole

run_threads=$(( threads / 4 > 1 ? threads / 4 : 1 ))
for target in eco2-x-check eco2-vt-check eco2-clock-eq eco2-scan-map eco2-floorplan-check eco2-placement-check \
    eco2-lane-ir-estimate eco2-flat-timing eco2-bench; do
  step "$target" check_step "$target"
done
finish_steps signoff-vrf_lane_eco2

# At most two runs of a top go at once: with three, and the simulations, a
# run was stopped for want of memory (48 GB).
# In the first release run of 1.3 the top's whole run, started beside its
# release run, the lane's release run and the simulations, was stopped for
# want of memory (45 GB in use), so the top's release run now follows it.
start_step signoff-vrf_eco2 signoff_step vrf_eco2 whole
start_step release-vrf_lane_eco2 signoff_step vrf_lane_eco2 release
for target in eco2-scan-sim-lane eco2-scan-sim-top eco2-shift-ir; do
  start_step "$target" check_step "$target"
done
finish_steps eco2-scan-sim-lane eco2-scan-sim-top eco2-shift-ir signoff-vrf_eco2
start_step release-vrf_eco2 signoff_step vrf_eco2 release
step eco2-handoff-ir check_step eco2-handoff-ir
# The capture simulation builds two blocks in turn (about 15 GB each), beside
# the top's release run alone.
step eco2-capture-sim check_step eco2-capture-sim
finish_steps $release_steps

echo
printf '%-18s %-6s %8s\n' step result seconds
for index in "${!names[@]}"; do
  printf '%-18s %-6s %8d\n' "${names[$index]}" "${results[$index]}" "${seconds[$index]}"
done
opened=$(printf '%s\n' "${results[@]}" | grep -c '^OPEN$' || true)
echo "signoff.sh: $((${#names[@]} - failed - opened)) passed, $opened open on 'tool:' rows alone, $failed failed"
if ((failed)) || ((${#names[@]} == 0)); then
  exit 1
fi
