#!/usr/bin/env bash
# Scan shift simulation of the routed tile in Icarus: every chain must pass a random pattern at its length.
# --netlist FILE simulates another netlist; --self-test cuts one scan connection in a copy and expects a failure.
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=build/tile/6_final.v
self_test=0
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "scan_shift: unknown argument $1"; exit 2 ;;
    esac
done
out=build/tile_scan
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
