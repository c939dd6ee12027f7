#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist through all eight chains
set -euo pipefail

usage() {
    echo "usage: $0 NETLIST.v [--out DIR]   (DIR defaults to build/scan_shift)" >&2
    exit 2
}

die() {
    echo "scan_shift: FAIL, $*" >&2
    exit 1
}

netlist=
out=
while [ $# -gt 0 ]; do
    case "$1" in
        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) [ -z "$netlist" ] || usage; netlist=$1; shift ;;
    esac
done
[ -n "$netlist" ] || usage

for tool in iverilog vvp timeout awk grep sed realpath; do
    command -v "$tool" > /dev/null || die "$tool is not on PATH"
done

# Netlist and output paths are relative to the caller's directory
[ -f "$netlist" ] || die "netlist $netlist is missing"
netlist=$(realpath "$netlist")
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${out:-$root/build/scan_shift}")
cd "$root"

[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT is not set"
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" tb/scan_shift_tb.sv; do
    [ -f "$file" ] || die "$file is missing"
done
models=(tb/models/*.v)
[ -f "${models[0]}" ] || die "no SRAM models in tb/models"

jobs=${JOBS:-4}
case "$jobs" in
    1|2|3|4) ;;
    *) die "JOBS must be 1 to 4, not '$jobs'" ;;
esac
limit=${SCAN_SHIFT_TIMEOUT:-1200}
chains=8
mkdir -p "$out"
start=$SECONDS

# Every chain length is derived from the scan flops of the netlist. The lockup
# latch holds during the high phase of ring_clk only, so it delays the chain by
# half a period and adds no stage.
scan_flops=$(awk '$1 ~ /^sky130_fd_sc_hd__sdf[a-z]+_[0-9]+$/ { count++ } END { print count + 0 }' "$netlist")
lockups=$(awk '$1 ~ /^sky130_fd_sc_hd__dl/ && $2 ~ /^\\?scan_lockup_/ { count++ } END { print count + 0 }' "$netlist")
[ "$scan_flops" -ge "$chains" ] || die "$netlist has $scan_flops scan flops"
if grep -q '\.VPWR(' "$netlist"; then
    die "$netlist has power pins, write it without them"
fi
echo "netlist $netlist: scan flops $scan_flops, lockup latches $lockups"

# FUNCTIONAL models have no timing, and UNIT_DELAY gives their flops a 1 ns
# clock to Q. The clock trees then settle in zero time before any data moves,
# so no chain can race through a clock buffer or gate.
image=$out/scan_shift.vvp
rm -f "$image" "$out"/run_*.log
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$image" \
    "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "${models[@]}" "$netlist" tb/scan_shift_tb.sv \
    > "$out/compile.log" 2>&1 || die "the bench did not compile, see $out/compile.log"

# Chains go round robin to the parallel runs
pids=()
trap 'kill "${pids[@]}" 2> /dev/null || true' INT TERM
for ((job = 0; job < jobs; job++)); do
    mask=0
    for ((chain = job; chain < chains; chain += jobs)); do
        mask=$((mask | 1 << chain))
    done
    timeout "$limit" vvp -n "$image" +scan_flops="$scan_flops" +chains="$(printf '%x' "$mask")" \
        > "$out/run_$job.log" 2>&1 &
    pids+=($!)
done

problems=()
for ((job = 0; job < jobs; job++)); do
    status=0
    wait "${pids[$job]}" || status=$?
    if [ "$status" -eq 124 ]; then
        problems+=("run $job timed out after $limit s")
    elif [ "$status" -ne 0 ] || ! grep -q '^scan_shift_tb: done' "$out/run_$job.log"; then
        problems+=("run $job stopped with status $status")
    fi
done
trap - INT TERM

# One line per chain, then the totals
found=0
failed=0
for ((chain = 0; chain < chains; chain++)); do
    line=$(grep -h "^chain $chain " "$out"/run_*.log | head -n 1 || true)
    if [ -z "$line" ]; then
        line="chain $chain FAIL length -: no result, see $out/run_$((chain % jobs)).log"
    fi
    echo "$line"
    length=$(echo "$line" | sed -nE 's/^chain [0-9]+ [A-Z]+ length ([0-9]+):.*/\1/p')
    found=$((found + ${length:-0}))
    case "$line" in
        "chain $chain PASS "*) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

[ "$failed" -eq 0 ] || problems+=("$failed of $chains chains failed")
[ "$found" -eq "$scan_flops" ] || problems+=("lengths add up to $found of $scan_flops scan flops")
elapsed=$((SECONDS - start))
if [ ${#problems[@]} -gt 0 ]; then
    printf -v reasons '%s, ' "${problems[@]}"
    echo "scan_shift: FAIL, ${reasons%, } ($elapsed s, logs in $out)"
    exit 1
fi
echo "scan_shift: PASS, $chains chains shift $found of $scan_flops scan flops ($elapsed s)"
