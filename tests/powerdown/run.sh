#!/usr/bin/env bash
# power-down simulation of the top's netlist with its slices in Icarus Verilog
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=""
slice=""
cells=""
out=$root/build/powerdown
limit=3600
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --slice) slice=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "usage: $0 --top TOP.v --slice SLICE.v --cells CELLS.v [--out DIR] [--timeout SECONDS]"
       echo "POWERDOWN SIM FAIL: unknown argument $1"; exit 2 ;;
  esac
done
export TMPDIR=${TMPDIR:-/tmp}
cd "$root" || exit 2
mkdir -p "$out"
start=$SECONDS

finish() {
  echo "powerdown: $((SECONDS - start)) s, logs in $out"
  echo "POWERDOWN SIM $1"
  [ "$1" = PASS ]
  exit
}

for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || finish "FAIL: $tool not found"
done
for file in "$top" "$slice" "$cells" tests/cases/powerdown.ops.hex; do
  [ -n "$file" ] && [ -f "$file" ] || finish "FAIL: input ${file:-missing} not found"
done

# Every flop and latch of the cell models starts at a random value, as in
# silicon, so that the only unknown values of the run are the forced slice
# outputs and what they reach.
awk '/^module / { state = ($2 ~ /^(DFF|SDF|DHL|DLL|ASYNC_DFF)/) }
     { print }
     state && /^ *reg [^ ]+;/ { name = $2; sub(/;/, "", name); print "  initial " name " = $urandom;" }' \
  "$cells" > "$out/cells.v" || finish "FAIL: cannot write the cell models"

# flops, output ports and slice output nets of this netlist
python3 scripts/powerdown_netlist.py --top "$top" --slice "$slice" --scope shp_top_tb.dut \
  --out "$out/powerdown_netlist.svh" || finish "FAIL: cannot read the netlists"

if ! iverilog -g2012 -I "$out" -o "$out/powerdown.vvp" -s shp_top_tb -s shp_powerdown_monitor \
     "$out/cells.v" tb/scan/icg_model.v rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v \
     "$slice" "$top" tb/shp_top_tb.sv tb/powerdown/shp_powerdown_monitor.sv > "$out/compile.log" 2>&1; then
  grep -E ': (error|sorry):' "$out/compile.log" | head -n 5
  finish "FAIL: Icarus cannot compile the netlists ($out/compile.log)"
fi
echo "powerdown: compiled in $((SECONDS - start)) s"

timeout "$limit" vvp -n "$out/powerdown.vvp" +test=powerdown > "$out/sim.log" 2>&1
code=$?
grep -E '^(POWERDOWN: [0-9]+ |POWERDOWN: .*(forced|released|never)|BENCH|FIGURE cycles)' "$out/sim.log" | head -n 40
verdict=$(grep -E '^POWERDOWN SIM (PASS|FAIL)' "$out/sim.log" | tail -n 1)
if [ $code -eq 124 ]; then
  finish "FAIL: time-out after $limit s ($out/sim.log)"
elif [ "$verdict" = "POWERDOWN SIM PASS" ] && [ $code -eq 0 ]; then
  finish PASS
elif [ -n "$verdict" ]; then
  finish "${verdict#POWERDOWN SIM }"
else
  finish "FAIL: simulation ended without a result (exit $code, $out/sim.log)"
fi
