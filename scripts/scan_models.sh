#!/usr/bin/env bash
# Writes Verilog models of the standard cells from their Liberty functions
# for the scan shift simulation. Clock gates come from tb/scan/icg_model.v.
# usage: scan_models.sh OUT.v LIBERTY...
set -euo pipefail
out=$1
shift

script=""
for lib in "$@"; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "${script} delete ICG*; write_verilog -noattr ${out}.cells"

# clock gate wrappers
{
  cat "${out}.cells"
  for lib in "$@"; do
    zcat -f "$lib" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p'
  done | sort -u | while read -r cell; do
    printf 'module %s(CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n  shp_scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' "$cell"
  done
} > "$out"
rm "${out}.cells"
