#!/bin/bash
# Scan shift simulation of the final netlist
#
# scripts/scan_shift_sim.sh NETLIST CHAIN_LIST
set -uo pipefail
netlist=$(realpath "${1:?netlist}")
chain_list=$(realpath "${2:?chain list}")
cd "$(dirname "$0")/.."
out=${SCAN_SHIFT_OUT:-build/own_checks/scan_shift}
kit=$FLOW_HOME/platforms/asap7
lefs=${LEF_FILES:-$(ls $kit/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef $kit/lef/fakeram*.lef)}
rm -rf "$out/obj" "$out/models"
mkdir -p "$out/models"

fail() {
  echo "scan_shift: $1"
  echo "FAIL scan_shift"
  exit 1
}

# Trace the chains and compare them with the flow's list
python3 scripts/scan_chains.py "$netlist" --lef $lefs --chain-list "$chain_list" \
  --bench-file "$out/chains.txt" || fail "the chains do not trace"

# Make run-time copies of the kit's cell models for each threshold flavour
# The kit ships models for RVT only. The LVT and SLVT copies take only the
# new names, the primitives go to a file read first, and the cells that
# rtl/models describes itself are dropped. Every flop output gets 100 ps of
# delay, because the clock tree has none in this simulation and a flop would
# otherwise race the next flop's clock through the tree's buffers.
echo "scan_shift: writing the cell models"
python3 - "$kit/verilog/stdcell" "$out/models" $lefs <<'MODELS' || fail "the cell models could not be made"
import glob
import re
import sys
sys.path.insert(0, "scripts")
from layout_files import read_lefs

source, target, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
own = set()
for path in glob.glob("rtl/models/*.sv"):
    own.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
files = sorted(glob.glob(f"{source}/asap7sc7p5t_*_RVT_TT_*.v"))
if not files:
    sys.exit(f"no cell models in {source}")
primitive = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.M | re.S)
with open(f"{target}/0_primitives.v", "w") as handle:
    for path in files:
        handle.write("\n".join(match.group(0) for match in primitive.finditer(open(path).read())) + "\n")
for flavour in ("R", "L", "SL"):
    with open(f"{target}/cells_{flavour}.v", "w") as handle:
        for path in files:
            text = primitive.sub("", open(path).read())
            text = re.sub(r"\bbuf \((QN?),", r"buf #0.1 (\1,", text)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            for name in own:
                text = re.sub(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b", "", text, flags=re.M | re.S)
            handle.write(text)
with open(f"{target}/physical.v", "w") as handle:
    for name, macro in sorted(read_lefs(lefs).items()):
        if macro.is_physical_only():
            handle.write(f"module {name};\nendmodule\n")
MODELS

# Build the bench on the netlist
echo "scan_shift: building"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-PINMISSING --x-initial unique --x-assign unique \
  --top-module scan_shift_tb -Mdir "$out/obj" --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 \
  "$netlist" "$out"/models/*.v rtl/models/*.sv tests/scan/scan_shift_tb.sv >"$out/build.log" 2>&1 || {
    grep -E "%Error" "$out/build.log" | head -20
    fail "the bench did not build (log $out/build.log)"
  }

# Shift from a random start state
echo "scan_shift: running"
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 +chains="$out/chains.txt" \
  >"$out/run.log" 2>&1
status=$?
grep "^scan_shift\|SCAN SHIFT" "$out/run.log"
if [ $status -ne 0 ] || ! grep -qx "SCAN SHIFT PASS" "$out/run.log"; then
  fail "the shift failed (exit $status, log $out/run.log)"
fi
echo "PASS scan_shift"
