#!/usr/bin/env bash
# flush sweep of the slice in Verilator: every case must pop its queue once
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/flush_probe
patch_file=""
limit=600
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$(realpath -e "$2") || { echo "FLUSH PROBE FAIL: patch $2 not found"; exit 2; }; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--patch FILE] [--timeout SECONDS]"
       echo "FLUSH PROBE FAIL: unknown argument $1"; exit 2 ;;
  esac
done
export TMPDIR=${TMPDIR:-/tmp}
cd "$root" || exit 2
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 2
start=$SECONDS

finish() {
  echo "flush probe: $((SECONDS - start)) s, logs in $out"
  echo "FLUSH PROBE $1"
  [ "${1%%:*}" = PASS ]
  exit
}

for tool in python3 verilator make; do
  command -v "$tool" > /dev/null || finish "FAIL: $tool not found"
done

# sources, from a patched copy of rtl/ when asked
rtl_root=$root
if [ -n "$patch_file" ]; then
  rtl_root=$out/source
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  cp -r rtl "$rtl_root/rtl"
  patch -p1 -d "$rtl_root" --batch --fuzz=0 --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1 \
    || finish "FAIL: $patch_file does not apply to rtl/ ($out/patch.log)"
  echo "flush probe: rtl/ patched with $patch_file"
fi
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/slice.json)
[ ${#rtl[@]} -gt 0 ] || finish "FAIL: no sources in designs/slice.json"

# the bench's flags, one thread
rm -f "$out/obj/probe"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --Mdir "$out/obj" --cc --main --exe --prefix Vprobe --top-module shp_flush_probe_tb -o probe \
     --x-initial unique --x-assign unique --threads 1 -I"$rtl_root/rtl" -I"$root/tb" \
     "$rtl_root/rtl/macros/fakeregfile_128x64.v" "$rtl_root/rtl/macros/fakeregfile_32x46.v" \
     "${rtl[@]/#/$rtl_root/}" tb/probe/shp_flush_probe_tb.sv > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -n 5
  finish "FAIL: Verilator cannot build the bench ($out/build.log)"
fi
if ! make -s -C "$out/obj" -f Vprobe.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1; then
  grep -E 'error' "$out/compile.log" | head -n 5
  finish "FAIL: the bench's C++ does not compile ($out/compile.log)"
fi
echo "flush probe: built in $((SECONDS - start)) s"

run_start=$SECONDS
timeout "$limit" "$out/obj/probe" +verilator+seed+1 > "$out/probe.log" 2>&1
code=$?
echo "flush probe: $((SECONDS - run_start)) s of simulation"
log=$out/probe.log
grep -E '^PROBE (POPS|ERROR)' "$log" | head -n 20

# every planned case must finish with a result line and be in the summary
plan=$(sed -nE 's/^PROBE PLAN ([0-9]+) cases$/\1/p' "$log" | tail -n 1)
summary=$(grep -E '^PROBE [0-9]+ cases, [0-9]+ with other than one pop$' "$log" | tail -n 1)
cases=$(awk '{ print $2 }' <<< "$summary")
bad=$(awk '{ print $4 }' <<< "$summary")
finished=$(grep -c '^  pops of queue ' "$log")
listed=$(grep -c '^PROBE POPS ' "$log")
errors=$(grep -c '^PROBE ERROR ' "$log")
[ -n "$summary" ] && echo "$summary"
if [ $code -eq 124 ]; then
  finish "FAIL: time-out after $limit s ($log)"
elif [ -z "$summary" ] || [ -z "$plan" ]; then
  finish "FAIL: simulation ended without its summary (exit $code, $log)"
elif [ "$errors" -gt 0 ]; then
  finish "FAIL: bench errors ($errors), first: $(grep -m 1 '^PROBE ERROR ' "$log" | cut -d' ' -f3-)"
elif [ "$cases" -ne "$plan" ] || [ "$finished" -ne "$plan" ]; then
  finish "FAIL: $finished of $plan cases finished, $cases in the summary ($log)"
elif [ $code -ne 0 ]; then
  finish "FAIL: simulation exit $code ($log)"
elif [ "$bad" -ne "$listed" ]; then
  finish "FAIL: the summary counts $bad cases with other than one pop, the log lists $listed ($log)"
elif [ "$bad" -gt 0 ]; then
  finish "FAIL: $bad of $cases cases with other than one pop of their queue"
else
  finish "PASS: $cases cases, each with one pop of its queue"
fi
