#!/bin/bash
# SRAM clock gate check in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."
out=${SRAM_GATES_OUT:-build/sram_gates}
spec=${SRAM_GATES_SPEC:-doc/specification.rst}
jobs=${SRAM_GATES_JOBS:-4}
table=${SRAM_GATES_TABLE---table}
runs=${SRAM_GATES_RUNS:-workload:1 identity:3 ring:7 ticket:2 resets:8}
mkdir -p "$out"

# List the RTL, the models, the bench and the checker, unless a list is given
files=${SRAM_GATES_FILES:-$out/files.f}
if [ -z "${SRAM_GATES_FILES:-}" ]; then
  python3 - >"$files" <<'LIST'
import glob
import json
design = json.load(open("design.json"))
for path in design["files"] + sorted(glob.glob("rtl/models/*.sv")) + design["bench"]["files"]:
    print(path)
print("tests/sram_gates/sram_gate_check.sv")
LIST
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Run the bench cases side by side, one simulator thread each
run_one() {
  local test=${1%%:*}
  local seed=${1#*:}
  echo "sram_gates: run $test seed $seed started"
  rm -f "$out/$test.log" "$out/$test.trace"
  timeout 600 poppy sim -f "$files" --top sram_gate_check --seed "$seed" --threads 1 \
    "+test=$test" "+seed=$seed" "+period_ns=$period" "+sram_trace=$out/$test.trace" >"$out/$test.log" 2>&1
  echo "sram_gates: run $test seed $seed ended (exit $?)"
}
export -f run_one
export out files period
printf '%s\n' $runs | xargs -P "$jobs" -I{} bash -c 'run_one {}'

# Judge the gates and the single operations
arguments=()
for run in $runs; do
  test=${run%%:*}
  arguments+=("$test:$out/$test.log:$out/$test.trace")
done
python3 tests/sram_gates/sram_gates.py $table --spec "$spec" "${arguments[@]}" | tee "$out/result.txt"
exit "${PIPESTATUS[0]}"
