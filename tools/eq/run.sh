#!/usr/bin/env bash
# tools/eq/run.sh LEVEL NETLIST SYNTH_DIR RUN_DIR   (NETLIST: Verilog, or a layout stage's DEF)
set -euo pipefail

level=$1
netlist=$2
synth_dir=$3
run=$4
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through a link, so the run folder is the resolved one, and its inputs lie one folder below.
[ -f "$netlist" ] || { echo "eq: no netlist $netlist" >&2; exit 1; }
[ -f "$synth_dir/synth.files" ] || { echo "eq: no $synth_dir/synth.files; run synthesis first" >&2; exit 1; }
mkdir -p "$run"
run=$(realpath "$run")
rm -rf "$run/in" "$run/eq.log" "$run/eq.out" "$run/report.json" "$run/result.txt"
mkdir -p "$run/in"

# What synthesis read. The sources must be unchanged since, or the reference would describe other RTL.
top=$(awk '$1 == "top" { print $2 }' "$synth_dir/synth.files")
[ "$top" = "$level" ] || { echo "eq: $synth_dir/synth.files is for '$top', not $level" >&2; exit 1; }
mapfile -t sources < <(awk '$1 == "source" { print $2 }' "$synth_dir/synth.files")
mapfile -t libs < <(awk '$1 == "liberty" { print $2 }' "$synth_dir/synth.files")
mapfile -t params < <(awk '$1 == "parameter" { print "-G"; print $2 }' "$synth_dir/synth.files")

stamp="$synth_dir/synth.inputs.md5"
[ -f "$stamp" ] || { echo "eq: no $stamp; run synthesis through make" >&2; exit 1; }
for file in "${sources[@]}"; do
    grep -qE "^[0-9a-f]{32}  $file\$" "$stamp" || { echo "eq: $file is not in $stamp" >&2; exit 1; }
done
if ! grep -E '^[0-9a-f]{32}  ' "$stamp" | grep -F -f <(printf '  %s\n' "${sources[@]}") | md5sum --check --quiet; then
    echo "eq: sources changed since synthesis; run synthesis again" >&2
    exit 1
fi

# A netlist with scan flops is compared in functional mode, without the scan outputs, which the RTL ties low.
scan_outputs=()
if grep -q 'SDF[HL]x[0-9]' "$netlist"; then
    scan_outputs=(scan_out)
fi

# Reference
# The top reads the lane as a black box, as synthesis does, so the lane instances are compared at their pins.
options=()
if [ "$level" = vrf ]; then options+=(--blackbox vrf_lane); fi
for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
for port in "${scan_outputs[@]}"; do options+=(--remove-port "$port"); done
gatesyn ref --top "$level" --threads 4 -I rtl/common "${params[@]}" "${options[@]}" \
    -o "$run/in/ref.v" --findings "$run/in/ref.findings" "${sources[@]}" > "$run/ref.log" 2>&1 \
    || { tail -20 "$run/ref.log"; exit 1; }

# Netlist and the synthesis stages that guide the search. A layout stage gives its netlist as DEF.
case "$netlist" in
    *.def)
        DEF=$netlist NETLIST="$run/in/layout.v" openroad -no_splash -exit "$tools/def_netlist.tcl" \
            > "$run/def_netlist.log" 2>&1 || { tail -20 "$run/def_netlist.log"; exit 1; }
        netlist_copy="$run/in/layout.v" ;;
    *)
        netlist_copy=$netlist ;;
esac
if [ ${#scan_outputs[@]} -gt 0 ]; then
    python3 "$tools/prepare_netlist.py" "$netlist_copy" "$run/in/net.v" "$level" "${scan_outputs[@]}"
else
    cp "$netlist_copy" "$run/in/net.v"
fi
rm -f "$run/in/layout.v"
cp -r "$synth_dir/synth_stages" "$run/in/stages"

# Job
{
    cat "$tools/$level.yaml"
    printf 'liberty_files: [%s]\n' "$(printf '%s, ' "${libs[@]}" | sed 's/, $//')"
    if [ ${#scan_outputs[@]} -gt 0 ] && ! grep -q '^constants:' "$tools/$level.yaml"; then
        echo "constants: {scan_en: 0}"
    fi
} > "$run/job.yaml"

# Values that the RTL leaves open are listed, but the job keeps golden_x: free, so the netlist must agree with
# every value that such an x can take. A case default that no input reaches passes so.
open_values=$(grep -cE '^(x|z|undriven|full_case|parallel_case) ' "$run/in/ref.findings" || true)

cd "$run"
start=$(date +%s)
set +e
eqcheck --config job.yaml > eq.out 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h 'Verdict:' eq.out | tail -1 | sed 's/.*Verdict: //')
printf '%s\nnetlist %s\nopen values in the reference %d\nexit %d\nseconds %d\nverdict %s\n' \
    "$level" "$netlist" "$open_values" "$status" "$seconds" "$verdict" | tee result.txt
exit $status
