#!/usr/bin/env bash
# Rebuilds both levels from the sources to GDS, then runs the sign-off command on each level and the project's own checks.
# Every check runs; the script fails when a layout stage fails or any check misses.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff
cores=${SIGNOFF_CORES:-14}
# SIGNOFF_RELEASE=1 applies the release bars, under which an open item fails.
# A release run compares its figures with runs/signoff.csv and may not write
# it, so the record comes from an earlier run without SIGNOFF_RELEASE.
if [[ -n ${SIGNOFF_RELEASE:-} ]]; then
    mode=--release
else
    mode=--record
fi
mkdir -p "$out"
missed=()

check() {
    local name="$1"
    shift
    if "$@" >"$out/$name.log" 2>&1; then
        echo "pass  $name"
    else
        echo "MISS  $name, see $out/$name.log"
        missed+=("$name")
    fi
}

signed_off() {
    local config="$1"
    local folder="$2"
    signoff run "$config" $mode -j "$cores" --out "$folder" | tee "$folder.out"
    grep -q '^SIGNOFF PASS' "$folder.out"
}

# LAYOUT
make tile-views tile-route-image || exit 1
make top-gds top-route-image || exit 1

# SIGN-OFF RUNS
check fse_tile signed_off signoff/fse_tile.toml "$out/fse_tile"
check fse_top signed_off signoff/fse_top.toml "$out/fse_top"

# HAND-OFF VIEWS
check views make views

# OWN CHECKS
check flat-timing scripts/flat_timing.sh "$out/fse_top" "$out/fse_tile"
check boundary-compare scripts/boundary_compare.sh "$out/fse_top" "$out/fse_tile" build/tile
check scan-tile scripts/scan_shift.sh --level tile
check scan-top scripts/scan_shift.sh --level top
check slices python3 scripts/check_slices.py --odb build/tile/6_final.odb
check floorplan-tile python3 scripts/check_floorplan.py --level tile --odb build/tile/6_final.odb
check floorplan-top python3 scripts/check_floorplan.py --level top --odb build/top/6_final.odb
check floorplan-top-selftest python3 scripts/check_floorplan.py --level top --self-test --odb build/top/6_final.odb
check four-state scripts/four_state.sh
check sync-skew scripts/sync_skew.sh
check latency scripts/latency.sh
check slvt-tile python3 scripts/slvt_share.py build/tile/6_final.v
check slvt-top python3 scripts/slvt_share.py build/top/6_final.v

if [ ${#missed[@]} -gt 0 ]; then
    echo "signoff: ${#missed[@]} missed: ${missed[*]}"
    exit 1
fi
echo "signoff: every level signed off and every own check passed"
