#!/usr/bin/env bash
# equivalence of the top modules rewritten for Icarus against their last form before the rewrite
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$root
out=$root/build/equiv
ref=af02815
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-root) rtl_root=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --ref) ref=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl-root DIR] [--ref COMMIT] [--out DIR]"; echo "EQUIV FAIL: unknown argument $1"; exit 2 ;;
  esac
done
export TMPDIR=${TMPDIR:-/tmp}
start=$SECONDS

for tool in git yosys timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "EQUIV FAIL: $tool not found"
    exit 1
  fi
done

# module and the files it elaborates from
modules=(
  "shp_debit_steer rtl/shp_debit_steer.sv"
  "shp_ahb_slave rtl/shp_ahb_slave.sv rtl/shp_sync.sv"
  "shp_pop_merge rtl/shp_pop_merge.sv"
  "shp_group_bucket rtl/shp_group_bucket.sv"
)

rm -rf "$out"
mkdir -p "$out/gold/rtl"
for entry in "${modules[@]}"; do
  for file in ${entry#* }; do
    if ! git -C "$root" show "$ref:$file" > "$out/gold/$file" 2> "$out/gold.log"; then
      echo "EQUIV FAIL: $file is not in commit $ref ($(head -n 1 "$out/gold.log"))"
      exit 1
    fi
  done
done

# Each version is flattened on its own and renamed before the other is read,
# so that shp_sync is not defined twice. equiv_make pairs the signals of
# equal names, every register among them, and the proof holds from any state
# in which the paired registers agree.
results=()
status=0
for entry in "${modules[@]}"; do
  read -r module files <<< "$entry"
  log=$out/$module.log
  script=$out/$module.ys
  {
    for side in gold gate; do
      if [ $side = gold ]; then dir=$out/gold; else dir=$rtl_root; fi
      sources=()
      for file in $files; do sources+=("$dir/$file"); done
      echo "read_slang ${sources[*]} --top $module"
      echo "hierarchy -check -top $module"
      echo "proc"
      echo "flatten"
      echo "opt_clean"
      echo "rename $module $side"
      if [ $side = gold ]; then echo "design -stash gold"; fi
    done
    echo "design -copy-from gold -as gold gold"
    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -seq 2"
    echo "equiv_induct -seq 2"
    echo "equiv_status -assert"
  } > "$script"

  timeout 900 yosys -q -l "$log" -s "$script" > /dev/null 2>&1
  code=$?
  found=$(grep -E 'Found [0-9]+ \$equiv cells' "$log" | tail -n 1 | grep -oE '[0-9]+' | head -n 1)
  unproven=$(grep -E 'are proven and [0-9]+ are unproven' "$log" | tail -n 1 | grep -oE '[0-9]+ are unproven' | grep -oE '[0-9]+')
  if [ $code -eq 0 ] && grep -q 'Equivalence successfully proven!' "$log" && [ "${unproven:-x}" = 0 ]; then
    echo "equiv: $module proven, $found bits paired"
  elif [ $code -eq 124 ]; then
    echo "equiv: $module undecided after 900 s ($log)"
    results+=("$module undecided")
    status=1
  elif [ -n "$unproven" ]; then
    echo "equiv: $module not proven, $unproven of $found paired bits unproven ($log)"
    grep -E 'Unproven \$equiv' "$log" | head -n 5 | sed 's/^/equiv:   /'
    results+=("$module: $unproven unproven")
    status=1
  else
    echo "equiv: $module did not run to a result, exit $code ($log)"
    grep -E 'ERROR' "$log" | head -n 3 | sed 's/^/equiv:   /'
    results+=("$module: no result")
    status=1
  fi
done

echo "equiv: against commit $ref, $((SECONDS - start)) s, logs in $out"
if [ $status -eq 0 ]; then
  echo "EQUIV PASS"
else
  summary=$(printf '%s; ' "${results[@]}")
  echo "EQUIV FAIL: ${summary%; }"
fi
exit $status
