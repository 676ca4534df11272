#!/usr/bin/env bash
# four-state reset check of shp_top in Icarus Verilog
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$root
out=$root/build/xcheck
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-root) rtl_root=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl-root DIR] [--out DIR]"; echo "XCHECK FAIL: unknown argument $1"; exit 2 ;;
  esac
done
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"
start=$SECONDS

for tool in python3 iverilog vvp yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL: $tool not found"
    exit 1
  fi
done

# sources in the order of design.json, the slice's ahead of the top's
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
slice_files=()
top_files=()
in_slice=1
for file in "${rtl[@]}"; do
  if [ $in_slice -eq 1 ]; then slice_files+=("$rtl_root/$file"); else top_files+=("$rtl_root/$file"); fi
  if [ "$file" = rtl/shp_slice.sv ]; then in_slice=0; fi
done
cells=("$rtl_root"/rtl/cells/*.sv)
macros=("$rtl_root"/rtl/macros/*.v)
bench=$root/tests/xcheck/shp_top_xcheck_tb.sv
results=()
status=0

simulate() {
  local name=$1
  local log=$out/$name.sim.log
  timeout 90 vvp -n "$out/$name.vvp" > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -n 1)
  grep -E '^XCHECK' "$log" | sed "s/^/$name: /"
  if [ $code -eq 0 ] && [ "$last" = "XCHECK PASS" ]; then
    results+=("$name passed")
  elif [ -n "$last" ]; then
    results+=("$name: ${last#XCHECK FAIL: }")
    status=1
  else
    results+=("$name: simulation ended without a result (exit $code, $log)")
    status=1
  fi
}

# the RTL as written
if iverilog -g2012 -o "$out/rtl.vvp" -s shp_top_xcheck_tb "${cells[@]}" "${macros[@]}" \
     "${slice_files[@]}" "${top_files[@]}" "$bench" > "$out/rtl.compile.log" 2>&1; then
  simulate rtl
else
  echo "rtl: Icarus cannot compile the RTL ($out/rtl.compile.log):"
  grep -E ': (error|sorry):' "$out/rtl.compile.log" | grep -v 'constant selects in always_' | sort -u \
    | sed "s|^$rtl_root/||; s/^/rtl:   /"
  sites=$(grep -E ': (error|sorry):' "$out/rtl.compile.log" | grep -v 'constant selects in always_' \
            | cut -d: -f1,2 | sed "s|^$rtl_root/||" | sort -u | tr '\n' ' ')
  results+=("rtl: Icarus cannot compile ${sites% }")
  status=1
fi

# the same RTL as Yosys elaborates it, written back as plain Verilog, so that
# the design is also simulated as synthesis reads it. Don't-care inputs that
# the lowering adds to multiplexers are removed, because an X there would be
# the translation's and not the design's.
cat > "$out/elaborate.ys" <<YOSYS
read_slang ${cells[*]} ${macros[*]} ${slice_files[*]} --top shp_slice $(printf -- '--blackboxed-module %s ' AND2x2_ASAP7_75t_R ICGx1_ASAP7_75t_R fakeregfile_128x64 fakeregfile_32x46)
read_slang ${cells[*]} ${top_files[*]} --top shp_top --blackboxed-module AND2x2_ASAP7_75t_R --blackboxed-module ICGx1_ASAP7_75t_R
hierarchy -check -top shp_top
bwmuxmap
opt_expr -mux_undef
write_verilog -noattr $out/elaborated.v
YOSYS
if ! yosys -q -s "$out/elaborate.ys" -l "$out/elaborate.log" > /dev/null 2>&1; then
  grep -E 'ERROR|error' "$out/elaborate.log" | head -n 5 | sed 's/^/elaborated: /'
  results+=("elaborated: Yosys cannot elaborate the RTL ($out/elaborate.log)")
  status=1
elif ! iverilog -g2012 -o "$out/elaborated.vvp" -s shp_top_xcheck_tb "${cells[@]}" "${macros[@]}" \
       "$out/elaborated.v" "$bench" > "$out/elaborated.compile.log" 2>&1; then
  grep -E ': (error|sorry):' "$out/elaborated.compile.log" | head -n 5 | sed 's/^/elaborated: /'
  results+=("elaborated: Icarus cannot compile the elaborated copy ($out/elaborated.compile.log)")
  status=1
else
  simulate elaborated
fi

echo "xcheck: $((SECONDS - start)) s, logs in $out"
if [ $status -eq 0 ]; then
  echo "XCHECK PASS"
else
  summary=$(printf '%s; ' "${results[@]}")
  echo "XCHECK FAIL: ${summary%; }"
fi
exit $status
