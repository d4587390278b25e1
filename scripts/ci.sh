#!/bin/bash
# Checks run on every landing
#
# Each step runs to the end even when an earlier one failed, so that one
# run shows every failure. A step that can't run counts as failed. The
# function checks and the layouts run side by side, within 15 cores: the
# function lane at six jobs, the layout lane at the flow's eight threads.
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci/results
mkdir -p build/ci/results
begin_all=$(date +%s)

run_step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  echo "ci: step $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "passed" >"build/ci/results/$name"
    echo "ci: step $name passed ($(( $(date +%s) - begin )) s)"
  else
    echo "failed" >"build/ci/results/$name"
    echo "ci: step $name FAILED ($(( $(date +%s) - begin )) s); last lines of its log:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Models, unit benches, the bench with coverage and mutants, both grades
function_lane() {
  run_step model      make model-test
  run_step units      make unit-test
  run_step signoff    signoff run signoff/ste.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_function
  run_step grade      signoff run signoff/ste-952mhz.toml --only lock,design -j 6 --out build/ci/signoff_952mhz
  run_step compact    signoff run signoff/ste-compact.toml --only lock,design -j 6 --out build/ci/signoff_compact
  run_step bench952   make bench-952mhz
}

# The 1.4 block's placement held to its committed sum, then the derivative's
# placement beside 1.4's equivalence and early sign-off
layout_lane() {
  run_step synth      make synth
  run_step place      make place
  run_step sums       make layout-sums
  run_step place_compact make place LAYOUT=ste-compact &
  run_step equiv      make equiv
  run_step early      make early
  wait
  run_step equiv_compact make equiv LAYOUT=ste-compact
  run_step early_compact make early LAYOUT=ste-compact
  run_step floorplan  make flow-check
  run_step floorplan_compact make flow-check LAYOUT=ste-compact
}

function_lane &
layout_lane &
wait

passed=$(grep -lx passed build/ci/results/* 2>/dev/null | wc -l)
failed_steps=$(grep -Lx passed build/ci/results/* 2>/dev/null | xargs -r -n1 basename | tr '\n' ' ')
failed=$(echo $failed_steps | wc -w)
for step in model units signoff grade compact bench952 synth place sums place_compact equiv early \
    equiv_compact early_compact floorplan floorplan_compact; do
  if [ ! -f "build/ci/results/$step" ]; then
    echo "ci: step $step did not run"
    failed=$((failed + 1))
    failed_steps="$failed_steps$step "
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: $failed_steps"
fi
echo "ci: both lanes took $(( $(date +%s) - begin_all )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
