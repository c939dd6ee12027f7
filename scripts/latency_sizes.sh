#!/usr/bin/env bash
# Latency of the workload case at the sizes other than the top's default NUM_DIRECTIONS
set -euo pipefail

usage() {
    echo "usage: $0 [--rtl DIR] [--out DIR] [SIZE ...]   (sizes default to 15 17)" >&2
    exit 2
}

die() {
    echo "latency_sizes: $*" >&2
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=rtl
out=build/sizes
sizes=()
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) [ $# -ge 2 ] || usage; rtl=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) sizes+=("$1"); shift ;;
    esac
done
[ ${#sizes[@]} -gt 0 ] || sizes=(15 17)

# The bench is built against a stand-in model of the kit clock gate
clock_gate=${CLOCK_GATE_MODEL:-tb/sdlclkp_model.v}
jobs=${JOBS:-4}

for tool in python3 verilator sed grep awk realpath; do
    command -v "$tool" > /dev/null || die "$tool is not on PATH"
done
for file in "$rtl/sahand_doc.sv" "$clock_gate" tb/sahand_doc_tb.sv model/make_cases.py; do
    [ -f "$file" ] || die "$file is missing"
done
models=(tb/models/*.v)
[ -f "${models[0]}" ] || die "no SRAM models in tb/models"

sources=()
for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = sahand_doc.sv ] || sources+=("$file")
done

results=()
failed=0
for size in "${sizes[@]}"; do
    case "$size" in
        ''|*[!0-9]*) die "size '$size' is not a number" ;;
    esac
    dir=$out/$size
    mkdir -p "$dir"

    python3 model/make_cases.py --directions "$size" --out "$dir/cases" workload > "$dir/cases.log" \
        || die "case generation at $size directions failed, see $dir/cases.log"

    # The bench cannot override parameters, so the copy of the top carries the size
    sed -E "s/(parameter int NUM_DIRECTIONS = )[0-9]+/\1$size/" "$rtl/sahand_doc.sv" > "$dir/sahand_doc.sv"
    grep -q "parameter int NUM_DIRECTIONS = $size\$" "$dir/sahand_doc.sv" \
        || die "could not set NUM_DIRECTIONS in the copy of $rtl/sahand_doc.sv"

    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -I"$rtl" \
        --top-module sahand_doc_tb --Mdir "$dir/obj" -o bench \
        "$clock_gate" "${models[@]}" "${sources[@]}" "$dir/sahand_doc.sv" tb/sahand_doc_tb.sv \
        > "$dir/build.log" 2>&1 || die "bench build at $size directions failed, see $dir/build.log"

    # The bench reads tests/cases/NAME, so the case is named relative to that folder
    case_name=$(realpath -m --relative-to=tests/cases "$dir/cases/workload")
    "$dir/obj/bench" +case="$case_name" +period_ns=12.35 > "$dir/run.log" 2>&1 || true

    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -1 | awk '{print $2}')
    excess=$(awk '$2 == "latency_excess_clocks" {print $3}' "$dir/run.log" | tail -1)
    spread=$(awk '$2 == "latency_spread_clocks" {print $3}' "$dir/run.log" | tail -1)
    verdict=${verdict:-NONE}
    excess=${excess:--}
    spread=${spread:--}
    results+=("$size $verdict $excess $spread")
    if [ "$verdict" != PASS ] || [ "$excess" != 72 ] || [ "$spread" != 0 ]; then
        failed=1
    fi
done

printf '%-14s %-7s %-22s %s\n' NUM_DIRECTIONS BENCH latency_excess_clocks latency_spread_clocks
for line in "${results[@]}"; do
    read -r size verdict excess spread <<< "$line"
    printf '%-14s %-7s %-22s %s\n' "$size" "$verdict" "$excess" "$spread"
done

if [ "$failed" -ne 0 ]; then
    echo "latency_sizes: FAIL (every size must pass with excess 72 and spread 0; logs in $out)" >&2
    exit 1
fi
echo "latency_sizes: PASS"
