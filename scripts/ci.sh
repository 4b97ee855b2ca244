#!/usr/bin/env bash
# Runs every CI check in turn and ends with the plain count line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

run_check() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 30 "$log"
    fi
}

# verdict of a signoff run: SIGNOFF FAIL and SIGNOFF ERROR fail, as does a run with no verdict
signoff_ok() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && [ "$status" -eq 0 ]
}

# LOCK AND MODEL
run_check lock signoff lock
run_check model python3 model/test_model.py

# BENCH, MUTANTS
run_check tile-bench signoff_ok build/ci/tile-bench.out signoff run signoff/fse_tile.toml --only lock,design,bench,mutants --out build/ci/tile-bench
run_check top-bench signoff_ok build/ci/top-bench.out signoff run signoff/fse_top.toml --only lock,design,bench,mutants --out build/ci/top-bench

# FLOW THROUGH GLOBAL PLACEMENT OF THE TILE
run_check tile-flow make tile-ci
run_check tile-early signoff_ok build/ci/tile-early.out signoff run signoff/fse_tile.toml --early build/tile/3_place.odb --out build/ci/tile-early
run_check top-synth make top-synth
run_check top-early signoff_ok build/ci/top-early.out signoff run signoff/fse_top.toml --early build/top/1_synth.v --out build/ci/top-early

# FLOORPLAN AND SCAN TARGETS
run_check floorplan python3 scripts/check_floorplan.py --level tile --odb build/tile/3_place.odb
run_check floorplan-selftest python3 scripts/check_floorplan.py --self-test

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
