#!/bin/bash
# Four-state reset simulation in Poppy
set -uo pipefail
cd "$(dirname "$0")/.."
out=${RESET_X_OUT:-build/own_checks/reset_x}
seeds=${RESET_X_SEEDS:-1 2 3}
mkdir -p "$out"

# List the RTL, the models and the bench, unless a list is given
files=${RESET_X_FILES:-$out/files.f}
if [ -z "${RESET_X_FILES:-}" ]; then
  python3 - >"$files" <<'LIST'
import glob
import json
design = json.load(open("design.json"))
for path in design["files"] + sorted(glob.glob("rtl/models/*.sv")) + ["tests/reset/reset_x_tb.sv"]:
    print(path)
LIST
fi

# Run each seed from an all-unknown start
status=0
for seed in $seeds; do
  echo "reset_x: seed $seed"
  poppy sim -f "$files" --top reset_x_tb --seed "$seed" >"$out/seed_$seed.log" 2>&1
  result=$?
  grep -i "^reset_x:\|RESET X\|error" "$out/seed_$seed.log" | head -20
  if [ $result -ne 0 ] || ! grep -qx "RESET X PASS" "$out/seed_$seed.log"; then
    echo "reset_x: seed $seed failed (exit $result, log $out/seed_$seed.log)"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "FAIL reset_x"
else
  echo "PASS reset_x"
fi
exit $status
