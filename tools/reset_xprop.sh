#!/bin/bash
# Four-state reset simulation in Poppy
set -uo pipefail
netlist=""
if [ -n "${RESET_X_NETLIST:-}" ]; then
  netlist=$(realpath "$RESET_X_NETLIST") || { echo "reset_x: no netlist $RESET_X_NETLIST"; echo "FAIL reset_x"; exit 1; }
fi
cd "$(dirname "$0")/.."
if [ -n "$netlist" ]; then
  out=${RESET_X_OUT:-build/own_checks/reset_x_netlist}
else
  out=${RESET_X_OUT:-build/own_checks/reset_x}
fi
seeds=${RESET_X_SEEDS:-1 2 3}
threads=${RESET_X_THREADS:-4}
mkdir -p "$out"
options=()

# List the RTL, the models and the bench, unless a list is given
files=${RESET_X_FILES:-$out/files.f}
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "reset_x: no netlist $netlist"; echo "FAIL reset_x"; exit 1; }
  echo "reset_x: netlist $netlist"

  # Make run-time copies of the kit's cell models for each threshold flavour
  # The kit ships RVT models alone, so the LVT and SLVT copies only rename
  # them. The primitives go to a file of their own, once each, and the cells
  # that rtl/models describes are dropped. Every flop output gets 100 ps of
  # delay, because the clock tree has no delay without timing and a flop
  # would otherwise race the clock of the next flop through the tree.
  echo "reset_x: writing the cell models"
  rm -rf "$out/models"
  mkdir -p "$out/models"
  python3 - "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out/models" "$netlist" <<'MODELS' || {
import glob
import re
import sys

source, target, netlist = sys.argv[1:]
own = set()
for path in glob.glob("rtl/models/*.sv"):
    own.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
files = sorted(glob.glob(f"{source}/asap7sc7p5t_*_RVT_TT_*.v"))
if not files:
    sys.exit(f"reset_x: no cell models in {source}")

# Keep each primitive once
primitive = re.compile(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", re.M | re.S)
primitives = {}
for path in files:
    for match in primitive.finditer(open(path).read()):
        primitives.setdefault(match.group(1), match.group(0))
with open(f"{target}/0_primitives.v", "w") as handle:
    handle.write("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")

# Rename the cells for each flavour
defined = set()
for flavour in ("R", "L", "SL"):
    with open(f"{target}/cells_{flavour}.v", "w") as handle:
        for path in files:
            text = primitive.sub("", open(path).read())
            text = re.sub(r"\bbuf \((QN?),", r"buf #0.1 (\1,", text)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            for name in own:
                text = re.sub(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b", "", text, flags=re.M | re.S)
            defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
            handle.write(text)

# Check that every cell of the netlist has a model
used = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(", open(netlist).read(), re.M)) - {"module"}
missing = sorted(used - defined - own)
if missing:
    sys.exit(f"reset_x: no model for {len(missing)} cells: {' '.join(missing[:10])}")
print(f"reset_x: {len(used)} cell types, every one with a model")
MODELS
    echo "reset_x: the cell models could not be made"
    echo "FAIL reset_x"
    exit 1
  }
  if [ -z "${RESET_X_FILES:-}" ]; then
    { ls "$out"/models/*.v; ls rtl/models/*.sv; echo "$netlist"; echo tests/reset/reset_x_tb.sv; } >"$files"
  fi
  options=(-nospecify --timescale 1ns/1ps)
elif [ -z "${RESET_X_FILES:-}" ]; then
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
  start=$SECONDS
  poppy sim -f "$files" "${options[@]}" --threads "$threads" --build-threads "$threads" --top reset_x_tb --seed "$seed" \
    >"$out/seed_$seed.log" 2>&1
  result=$?
  grep -i "^reset_x:\|RESET X\|error" "$out/seed_$seed.log" | head -20
  echo "reset_x: seed $seed took $((SECONDS - start)) s"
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
