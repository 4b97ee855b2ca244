#!/usr/bin/env bash
# The top's testbench, resets run, with every synchronizer able to pass a change one cycle late.
# --seed N draws another skew (0 runs the same bench without skew), --rtl DIR simulates the RTL in DIR,
# --out DIR builds there.
set -euo pipefail
cd "$(dirname "$0")/.."
rtl_dir=rtl
seed=1
out=build/sync_skew
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl_dir="$2"; shift 2 ;;
        --seed) seed="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        *) echo "sync_skew: unknown option $1"; exit 2 ;;
    esac
done
rm -rf "$out"
mkdir -p "$out"

# The model takes the place of rtl/fse_sync.sv, which is left out.
files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/fse_top.json'))['files'] if f != 'rtl/fse_sync.sv'))" \
    | sed "s|rtl/|$rtl_dir/|g")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 2 \
    --x-initial unique --x-assign unique --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$out/obj" -o bench --top-module fse_top_tb \
    sim/fse_sync_skew_pkg.sv sim/fse_sync_skew.sv sim/fakeram7_64x256.sv tests/four_state/icg_model.v \
    $files tb/fse_top_tb.sv >"$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "sync_skew: the bench did not build"; exit 1; }

"$out/obj/bench" +test=resets +host_reset +skew_seed="$seed" +tries=12 +rst_n_tries=840 +period_ns=1 | tee "$out/resets.log"
grep -q "^BENCH PASS" "$out/resets.log" && ! grep -q "BENCH FAIL" "$out/resets.log"
