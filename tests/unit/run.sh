#!/bin/bash
# Unit bench runner
#
# Usage: tests/unit/run.sh NAME [PLUSARGS...]
# Builds tests/unit/NAME_tb.sv with the RTL listed in tests/unit/NAME.f
# in Verilator and runs it. The bench prints BENCH PASS as its last line.
set -euo pipefail
cd "$(dirname "$0")/../.."
name=$1
shift
out=build/unit/$name
mkdir -p "$out"
echo "unit $name: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "${name}_tb" -Mdir "$out" -f "tests/unit/$name.f" "tests/unit/${name}_tb.sv" \
  >"$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "unit $name: BUILD FAILED"; exit 1; }
echo "unit $name: running"
"$out/V${name}_tb" +verilator+quiet "$@" | tee "$out/run.log"
tail -1 "$out/run.log" | grep -qx "BENCH PASS" || { echo "unit $name: FAILED"; exit 1; }
echo "unit $name: passed"
