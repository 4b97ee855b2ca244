#!/usr/bin/env bash
# Runs every CI check and ends with the plain count line. The bench group and
# the flow group run side by side, each check logging to build/ci/NAME.log.
set -uo pipefail
cd "$(dirname "$0")/.."
results=build/ci/results
rm -rf build/ci
mkdir -p "$results"

run_check() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" >"$results/$name"
    else
        echo "fail $((SECONDS - start))" >"$results/$name"
    fi
}

# A signoff run passes on SIGNOFF PASS, OPEN or PARTIAL with exit 0; FAIL, ERROR or no verdict fail.
signoff_ok() {
    local log="$1"
    shift
    "$@" >"$log" 2>&1
    local status=$?
    cat "$log"
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

bench_group() {
    run_check lock signoff lock
    run_check model python3 model/test_model.py
    run_check tile-bench signoff_ok build/ci/tile-bench.out \
        signoff run signoff/fse_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile-bench
    run_check top-bench signoff_ok build/ci/top-bench.out \
        signoff run signoff/fse_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-bench
    run_check four-state scripts/four_state.sh
    run_check sync-skew scripts/sync_skew.sh
    run_check latency scripts/latency.sh
    run_check latency-selftest scripts/latency.sh --self-test
    run_check slvt-selftest bash -c '! python3 scripts/slvt_share.py tests/cases/slvt/over_limit.v'
    run_check scan-paths-selftest python3 scripts/check_scan_paths.py --self-test
}

flow_group() {
    run_check tile-flow make tile-ci
    run_check tile-early signoff_ok build/ci/tile-early.out \
        signoff run signoff/fse_tile.toml --early build/tile/3_place.odb --out build/ci/tile-early
    run_check floorplan-tile python3 scripts/check_floorplan.py --level tile --odb build/tile/3_place.odb
    run_check floorplan-selftest python3 scripts/check_floorplan.py --self-test
    run_check top-synth make top-synth
    run_check top-early signoff_ok build/ci/top-early.out \
        signoff run signoff/fse_top.toml --early build/top/1_synth.v --out build/ci/top-early
}

bench_group &
bench_pid=$!
flow_group &
flow_pid=$!
wait $bench_pid $flow_pid

passed=0
failed=0
for result in "$results"/*; do
    name=$(basename "$result")
    read -r verdict seconds <"$result"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $seconds s; last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
