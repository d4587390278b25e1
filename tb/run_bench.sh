#!/bin/bash
# Top-level bench runs
set -uo pipefail
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
design=${BENCH_DESIGN:-design.json}
mkdir -p "$out"

# Build the bench the way the function sign-off builds it
python3 - "$design" >"$out/files.f" <<'EOF'
import glob
import json
import sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + sorted(glob.glob("rtl/models/*.sv")) + design["bench"]["files"]:
    print(path)
EOF
echo "bench: building"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 4 \
    --top-module ste_tb -o Vste_tb --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 \
    -Mdir "$out/obj" -f "$out/files.f" >"$out/build.log" 2>&1; then
  grep -E "%Error|error:" "$out/build.log" | head -30
  echo "bench: BUILD FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each entry of design.json, or the one given (such as "+test=ring +seed=7"),
# with the clock period appended as the sign-off does
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+test=//; s/ +seed=/_/; s/[^A-Za-z0-9_]/_/g')
  log="$out/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/Vste_tb" $run "+period_ns=$period" >"$log" 2>&1
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  grep -E "^FIGURE" "$log" | sed "s/^/bench: $name: /"
  if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'bench: %-28s passed (%d.%d s)\n' "$name" $((tenths / 10)) $((tenths % 10))
  else
    failed=$((failed + 1))
    printf 'bench: %-28s FAILED (%d.%d s), see %s\n' "$name" $((tenths / 10)) $((tenths % 10)) "$log"
    grep -E "^ERROR" "$log" | head -5 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
