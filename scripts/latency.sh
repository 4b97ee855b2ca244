#!/usr/bin/env bash
# Read-to-write latency of every bank at the SRAM pins, in Icarus.
# --self-test runs it again with a limit of 16 cycles, which L = 17 must fail.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/latency
mkdir -p "$out"
rm -f "$out/latency.vvp" "$out/latency.log"
limit=()
if [ "${1:-}" = "--self-test" ]; then
    limit=(-P fse_latency_tb.LIMIT=16)
fi
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/fse_top.json'))['files']))")

iverilog -g2012 -gno-assertions "${limit[@]}" -o "$out/latency.vvp" -s fse_latency_tb \
    $files sim/fakeram7_64x256.sv tests/four_state/icg_model.v tests/latency/fse_latency_tb.sv \
    2>&1 | grep -v "sorry: constant selects" || true
[ -f "$out/latency.vvp" ] || { echo "latency: Icarus did not build the design"; exit 1; }
vvp -n "$out/latency.vvp" | tee "$out/latency.log"
if [ "${1:-}" = "--self-test" ]; then
    grep -q "^LATENCY FAIL" "$out/latency.log"
else
    grep -q "^LATENCY PASS" "$out/latency.log"
fi
