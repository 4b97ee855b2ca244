#!/usr/bin/env bash
# Four-state simulation of the top in Icarus: no control output unknown after reset.
# With --rtl DIR it simulates the RTL in DIR instead of rtl/ (used by the self-test on a broken copy).
set -euo pipefail
cd "$(dirname "$0")/.."
rtl_dir=rtl
if [ "${1:-}" = "--rtl" ]; then
    rtl_dir="$2"
fi
out=build/four_state
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/xcheck.log"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/fse_top.json'))['files']))" | sed "s|rtl/|$rtl_dir/|g")

iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s fse_xcheck_tb \
    $files sim/fakeram7_64x256.sv tests/four_state/icg_model.v tests/four_state/fse_xcheck_tb.sv \
    2>&1 | grep -v "sorry: constant selects" || true
[ -f "$out/xcheck.vvp" ] || { echo "four_state: Icarus did not build the design"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
