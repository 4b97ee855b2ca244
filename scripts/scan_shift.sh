#!/usr/bin/env bash
# Scan shift simulation of the routed tile (Icarus) or top (Verilator): every chain must pass a random pattern at its length.
# --level top simulates the top with the tile's netlist in every ring; --self-test cuts one scan connection in a copy and expects a failure.
set -euo pipefail
cd "$(dirname "$0")/.."
level=tile
netlist=""
tile_netlist=build/tile/6_final.v
self_test=0
while [ $# -gt 0 ]; do
    case "$1" in
        --level) level="$2"; shift 2 ;;
        --netlist) netlist="$2"; shift 2 ;;
        --tile-netlist) tile_netlist="$2"; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "scan_shift: unknown argument $1"; exit 2 ;;
    esac
done
case "$level" in
    tile) netlist=${netlist:-build/tile/6_final.v}; out=build/tile_scan ;;
    top) netlist=${netlist:-build/top/6_final.v}; out=build/top_scan ;;
    *) echo "scan_shift: unknown level $level"; exit 2 ;;
esac
mkdir -p "$out"
[ -f "$netlist" ] || { echo "SCAN FAIL: $netlist is missing"; exit 1; }

# CELL MODELS
# Combinational cells come from the kit's typical Liberty of both flavours,
# through Yosys, into the build folder. Flops and the clock gate are modelled
# in tests/scan.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for group in AO OA SIMPLE INVBUF; do
    for flavour in LVT SLVT; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)"
    done
done
if [ ! -s "$out/cells.v" ]; then
    TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $out/cells.v"
fi

if [ "$level" = tile ]; then
    # DAMAGED COPY
    # The self-test ties the scan input of one flop in the middle of a chain low.
    if [ "$self_test" -eq 1 ]; then
        python3 - "$netlist" "$out/cut.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
connections = [match for match in re.finditer(r"\.SI\(([^()]*)\)", text)]
if not connections:
    sys.exit("scan_shift: no SI connection in the netlist")
victim = connections[len(connections) // 2]
print(f"scan_shift: self-test ties .SI({victim.group(1).strip()}) low")
open(sys.argv[2], "w").write(text[:victim.start()] + ".SI(1'b0)" + text[victim.end():])
PY
        netlist=$out/cut.v
    fi

    # EXPECTED LENGTHS
    # The flow splits the scan flops into four chains of floor-divided shares.
    flops=$(grep -cE '^\s*SDF\w+_ASAP7_75t_\w+\s' "$netlist" || true)
    [ "$flops" -gt 0 ] || { echo "SCAN FAIL: no scan flops in $netlist"; exit 1; }
    lengths=""
    for chain in 0 1 2 3; do
        lengths="$lengths +length$chain=$(( (chain + 1) * flops / 4 - chain * flops / 4 ))"
    done
    echo "scan_shift: $flops scan flops in $netlist, expected$lengths"

    # SIMULATION
    rm -f "$out/scan.vvp" "$out/scan.log"
    iverilog -g2012 -o "$out/scan.vvp" -s fse_tile_scan_tb \
        "$out/cells.v" tests/scan/scan_cells.v "$netlist" tests/scan/fse_tile_scan_tb.sv
    vvp -n "$out/scan.vvp" $lengths | tee "$out/scan.log"
    if [ "$self_test" -eq 1 ]; then
        if grep -q "^SCAN FAIL" "$out/scan.log"; then
            echo "scan_shift: self-test pass, the cut chain fails"
            exit 0
        fi
        echo "scan_shift: self-test FAIL, the cut chain passes"
        exit 1
    fi
    grep -q "^SCAN PASS" "$out/scan.log"
    exit
fi

# TOP CHAINS
# The expected length and inversion of every chain come from tracing both
# netlists. The self-test traces the intact netlist and simulates a copy in
# which the middle flop of chain 8 has its scan input tied low.
[ -f "$tile_netlist" ] || { echo "SCAN FAIL: $tile_netlist is missing"; exit 1; }
run=$out/$(basename "$(dirname "$netlist")")
cut=()
simulated=$netlist
if [ "$self_test" -eq 1 ]; then
    run=$run-self-test
    cut=(--cut "$run/cut.v")
    simulated=$run/cut.v
fi
rm -rf "$run"
mkdir -p "$run"
if ! python3 tests/scan/scan_chains.py --top "$netlist" --tile "$tile_netlist" \
        --plusargs "$run/plusargs" "${cut[@]}" | tee "$run/chains.log"; then
    echo "SCAN FAIL: the chains of $netlist do not trace as planned"
    exit 1
fi

# SIMULATION
# Icarus had not finished the top's shift of about 6,200 cycles after an
# hour, so the top runs in Verilator, which compiles the tile's netlist once
# for all twelve rings. Verilating peaks near 4.4 GB, and the C++ compile
# runs in eight groups on one job, each under 1 GB.
obj=$run/verilator
if ! timeout 3600 verilator --main --exe --timing -j 1 --output-groups 8 \
        --top-module fse_top_scan_tb -Mdir "$obj" -o fse_top_scan_tb tests/scan/verilator.vlt \
        "$out/cells.v" tests/scan/scan_cells.v tests/scan/fakeram7_64x256.v \
        "$tile_netlist" "$simulated" tests/scan/fse_top_scan_tb.sv >"$run/verilate.log" 2>&1 \
        || ! timeout 3600 make -C "$obj" -f Vfse_top_scan_tb.mk -j 1 >"$run/compile.log" 2>&1; then
    tail -20 "$run/verilate.log" "$run/compile.log" 2>/dev/null || true
    echo "SCAN FAIL: $simulated does not compile"
    exit 1
fi
time_limit=${SCAN_TIME_LIMIT:-1800}
status=0
timeout "$time_limit" "$obj/fse_top_scan_tb" $(cat "$run/plusargs") >"$run/scan.log" 2>&1 || status=$?
cat "$run/scan.log"
if [ "$status" -eq 124 ]; then
    echo "SCAN FAIL: the simulation ran past $time_limit s"
    exit 1
fi

if [ "$self_test" -eq 1 ]; then
    # Only chain 8 may fail in the simulation, and the trace of the cut copy
    # must fail too.
    if ! grep -q "^SCAN FAIL: 1 chains" "$run/scan.log" \
            || ! grep "^chain 8:" "$run/scan.log" | grep -vq "bits passed"; then
        echo "SCAN FAIL: self-test, the simulation of the cut copy does not fail on chain 8 alone"
        exit 1
    fi
    if python3 tests/scan/scan_chains.py --top "$run/cut.v" --tile "$tile_netlist" \
            --plusargs "$run/cut.plusargs" >"$run/cut_chains.log"; then
        echo "SCAN FAIL: self-test, the cut copy traces as planned"
        exit 1
    fi
    tail -1 "$run/cut_chains.log"
    echo "SCAN PASS: self-test, the cut copy fails on chain 8 in the trace and in the simulation"
    exit 0
fi
if [ "$status" -eq 0 ] && grep -q "^SCAN PASS" "$run/scan.log" && ! grep -q "SCAN FAIL" "$run/scan.log"; then
    echo "SCAN PASS"
    exit 0
fi
echo "SCAN FAIL: the simulation of $netlist does not pass"
exit 1
