#!/usr/bin/env bash
# Four-state Icarus run from an unknown start: no unknown on a control output after reset
set -euo pipefail

usage() {
    echo "usage: $0 [--rtl DIR] [--out DIR] [--timeout SECONDS]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=rtl
out=build/xcheck
limit=300
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) [ $# -ge 2 ] || usage; rtl=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
        --timeout) [ $# -ge 2 ] || usage; limit=$2; shift 2 ;;
        -h|--help) usage ;;
        *) usage ;;
    esac
done

fail() {
    echo "x_check: FAIL ($*)"
    exit 1
}

case "$limit" in
    ''|*[!0-9]*) usage ;;
esac

# The clock gates instantiate the kit cell, so its functional model comes from the PDK
cells=${CELL_MODELS:-${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog}

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$rtl/sahand_doc.sv" tb/x_check_tb.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "$file is missing"
done
models=(tb/models/*.v)
[ -f "${models[0]}" ] || fail "no SRAM models in tb/models"

mkdir -p "$out"
start=$SECONDS

# Icarus notes every always_* process that reads part of a vector; those only widen the
# sensitivity list, so they stay in the log.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s x_check_tb -o "$out/x_check.vvp" \
        tb/x_check_tb.sv "${models[@]}" "$rtl"/*.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        > "$out/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/compile.log" | head -20
    fail "compile of $rtl did not succeed, see $out/compile.log"
fi

status=0
timeout "$limit" vvp -n "$out/x_check.vvp" > "$out/run.log" 2>&1 || status=$?
grep '^X_CHECK' "$out/run.log" || true
elapsed=$((SECONDS - start))

[ "$status" -ne 124 ] || fail "no end within $limit s, see $out/run.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status, see $out/run.log"
verdict=$(grep -E '^X_CHECK (PASS|FAIL):' "$out/run.log" | tail -1 | awk '{print $2}' | tr -d :)
[ -n "$verdict" ] || fail "the run gave no verdict, see $out/run.log"
[ "$verdict" = PASS ] || fail "$rtl, $elapsed s, log in $out/run.log"
echo "x_check: PASS ($rtl, $elapsed s)"
