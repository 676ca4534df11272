#!/usr/bin/env bash
# the checks run at every landing; each step's log is under build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/results

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "passed $name" >> build/ci/results
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "failed $name" >> build/ci/results
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
  grep -E "^(SIGNOFF|MISS|FAIL|OPEN|[0-9]+ failed)" "$log" | sed 's/^/    /'
}

# a rotated macro must fail the floorplan check
bad_input_fails() {
  local bad=build/ci/rotated_macro.def
  sed -E '/u_bucket_ram\.u_macro/ s/\+ (PLACED|FIXED) \(([^)]*)\) FN/+ \1 (\2) N/' build/slice/7_detail_place.def > "$bad"
  if cmp -s "$bad" build/slice/7_detail_place.def; then
    echo "the bad input is unchanged"
    return 1
  fi
  if python3 scripts/check_floorplan.py --level slice --pending signoff/pending "$bad"; then
    echo "the check passed a rotated macro"
    return 1
  fi
  echo "the check failed on a rotated macro, as it must"
}

# The function checks are simulation and the layout checks run OpenROAD on
# four threads, so the two groups run side by side.
function_checks() {
  step signoff_function_slice signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants -j 10 --out build/ci/signoff_slice
  step signoff_function_top signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 10 --out build/ci/signoff_top
  step model_selftest python3 model/test_shp_model.py
  step xcheck make xcheck
}

layout_checks() {
  step slice_place make slice-check
  step floorplan_check_fails_on_bad_input bad_input_fails
  step slice_scan_shift make slice-scan-sim
  step top_synth make top-synth
  step early_slice signoff run signoff/slice.toml --early build/slice/8_scan_stitch.odb -j 4 --out build/ci/early_slice
  step early_top signoff run signoff/top.toml --early build/top/1_synth.v -j 4 --out build/ci/early_top
}

layout_checks > build/ci/layout.out 2>&1 &
layout=$!
function_checks > build/ci/function.out 2>&1
wait "$layout"
cat build/ci/function.out build/ci/layout.out

passed=$(grep -c '^passed' build/ci/results)
failed=$(grep -c '^failed' build/ci/results)
echo
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: $(grep '^failed' build/ci/results | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 10 ]
