#!/usr/bin/env bash
# tools/eq/clock_unit.sh NETLIST RTL_DIR SYNTH_FILES RUN_DIR [AXI_RESET_TERM]   (NETLIST: the flat top, Verilog)
# AXI_RESET_TERM: the register that release 1.3 ANDs into axi_reset_n outside test mode (clock_unit_cut.py)
set -euo pipefail

netlist=$1
rtl=$2
synth_files=$3
run=$4
cut_options=()
[ $# -lt 5 ] || cut_options=(--axi-reset-term "$5")
tools=$(cd "$(dirname "$0")" && pwd)

[ -f "$netlist" ] || { echo "eq: no netlist $netlist" >&2; exit 1; }
[ -f "$synth_files" ] || { echo "eq: no $synth_files; run synthesis first" >&2; exit 1; }
sources=("$rtl/common/vrf_clock_gate.sv" "$rtl/common/vrf_clock_mux.sv" "$rtl/common/vrf_reset_sync.sv"
         "$rtl/common/vrf_sync2.sv" "$rtl/top/vrf_clock_unit.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "eq: no $file" >&2; exit 1; }
done
mapfile -t libs < <(awk '$1 == "liberty" { print $2 }' "$synth_files")
[ ${#libs[@]} -gt 0 ] || { echo "eq: $synth_files names no library" >&2; exit 1; }

# eqcheck refuses paths through a link, so the run folder is the resolved one, and its inputs lie one folder below.
mkdir -p "$run"
run=$(realpath "$run")
rm -rf "$run/in" "$run"/*.log "$run/eq.out" "$run/report.json" "$run/result.txt" "$run/cut.txt"
mkdir -p "$run/in"

# Netlist side: the unit's cones, cut from the top
python3 "$tools/clock_unit_cut.py" "$netlist" "$run/in/net.v" "${libs[@]}" "${cut_options[@]}" > "$run/cut.txt" 2>&1 \
    || { cat "$run/cut.txt"; exit 1; }
cat "$run/cut.txt"

# Reference
options=()
for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
gatesyn ref --top vrf_clock_unit --threads 3 "${options[@]}" -o "$run/in/ref.v" --findings "$run/in/ref.findings" \
    "${sources[@]}" > "$run/ref.log" 2>&1 || { tail -20 "$run/ref.log"; exit 1; }

# Job
# No input is held, so test_mode and scan_en take every value in every cycle.
{
    cat "$tools/vrf_clock_unit.yaml"
    printf 'liberty_files: [%s]\n' "$(printf '%s, ' "${libs[@]}" | sed 's/, $//')"
} > "$run/job.yaml"
if grep -q '^constants:' "$run/job.yaml"; then
    echo "eq: the clock unit's job must hold no input" >&2
    exit 1
fi

cd "$run"
start=$(date +%s)
set +e
timeout 1200 eqcheck --config job.yaml > eq.out 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h 'Verdict:' eq.out | tail -1 | sed 's/.*Verdict: //' || true)
differences=$(grep -h 'Found difference for PO:' eq.out | sed 's/.*PO: \([^ ]*\).*/\1/' | sort -u | tr '\n' ' ' || true)
printf 'vrf_clock_unit\nnetlist %s\nreference %s\nexit %d\nseconds %d\nverdict %s\ndiffering outputs %s\n' \
    "$netlist" "$rtl/top/vrf_clock_unit.sv" "$status" "$seconds" "$verdict" "${differences:-none}" | tee result.txt
exit $status
