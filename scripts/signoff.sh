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

# A check runs in the background with its log in $out/NAME.log; finish
# waits for the named checks in their order and reports each. A check that
# ends with no status counts as missed.
declare -A pids=()
launch() {
    local name="$1"
    shift
    rm -f "$out/$name.status"
    (
        if "$@" >"$out/$name.log" 2>&1; then
            echo pass >"$out/$name.status"
        else
            echo MISS >"$out/$name.status"
        fi
    ) &
    pids[$name]=$!
}
finish() {
    local name
    for name in "$@"; do
        wait "${pids[$name]}"
        if [[ $(cat "$out/$name.status" 2>/dev/null) == pass ]]; then
            echo "pass  $name"
        else
            echo "MISS  $name, see $out/$name.log"
            missed+=("$name")
        fi
    done
}

signed_off() {
    local config="$1"
    local folder="$2"
    local jobs="$3"
    signoff run "$config" $mode -j "$jobs" --out "$folder" | tee "$folder.out"
    grep -q '^SIGNOFF PASS' "$folder.out"
}

# LAYOUT
# The tile's sign-off reads only the tile, so it runs beside the top's
# layout on SIGNOFF_TILE_CORES cores (six): the top's stages run on six
# threads, and its first detailed route, on twelve, begins about 45 minutes
# after the tile's views, by when the tile's sign-off has ended. The layout
# stops at the first stage that fails.
make tile-views tile-latency tile-route-image || exit 1
launch fse_tile signed_off signoff/fse_tile.toml "$out/fse_tile" "${SIGNOFF_TILE_CORES:-6}"
if ! make top-gds top-route-image; then
    wait
    exit 1
fi

# SIGN-OFF RUN OF THE TOP
# The top's levels check needs the tile's finished sign-off report, so the
# top's run starts after the tile's has ended.
finish fse_tile
launch fse_top signed_off signoff/fse_top.toml "$out/fse_top" "$cores"
finish fse_top

# HAND-OFF VIEWS AND OWN CHECKS
# Side by side, each in its own folder.
launch views make views
launch flat-timing scripts/flat_timing.sh "$out/fse_top" "$out/fse_tile"
launch boundary-compare scripts/boundary_compare.sh "$out/fse_top" "$out/fse_tile" build/tile
launch tile-window scripts/tile_window.sh "$out/fse_top" "$out/fse_tile" build/tile
launch scan-tile scripts/scan_shift.sh --level tile
launch scan-top scripts/scan_shift.sh --level top
launch slices python3 scripts/check_slices.py --odb build/tile/6_final.odb
launch floorplan-tile python3 scripts/check_floorplan.py --level tile --odb build/tile/6_final.odb
launch floorplan-top python3 scripts/check_floorplan.py --level top --odb build/top/6_final.odb
launch floorplan-top-selftest python3 scripts/check_floorplan.py --level top --self-test --odb build/top/6_final.odb
launch four-state scripts/four_state.sh
launch sync-skew scripts/sync_skew.sh
launch latency scripts/latency.sh
launch slvt-tile python3 scripts/slvt_share.py build/tile/6_final.v
launch slvt-top python3 scripts/slvt_share.py build/top/6_final.v
finish views flat-timing boundary-compare tile-window scan-tile scan-top slices floorplan-tile floorplan-top \
    floorplan-top-selftest four-state sync-skew latency slvt-tile slvt-top

if [ ${#missed[@]} -gt 0 ]; then
    echo "signoff: ${#missed[@]} missed: ${missed[*]}"
    exit 1
fi
echo "signoff: every level signed off and every own check passed"
