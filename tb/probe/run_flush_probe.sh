#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:?usage: run_flush_probe.sh BUILD_DIR}" && cd "$1" && pwd)
rtl=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/slice.json")

# the bench's flags, one thread
cd "$root"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$out/obj" --cc --main --exe --prefix Vprobe --top-module shp_flush_probe_tb -o probe \
  --x-initial unique --x-assign unique --threads 1 -I"$root/rtl" -I"$root/tb" \
  rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_32x46.v $rtl tb/probe/shp_flush_probe_tb.sv \
  > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vprobe.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1
start=$SECONDS
"$out/obj/probe" +verilator+seed+1 | tee "$out/probe.log"
echo "probe: $((SECONDS - start)) s of simulation" | tee -a "$out/probe.log"
