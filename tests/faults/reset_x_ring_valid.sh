#!/bin/bash
# Fault: a control output with no reset
# Deliberate test fault. Writes a copy of the ring node whose ring_out_valid
# keeps its value in reset, and a file list that takes the copy in place of
# the original, so that the output stays unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:?output folder}
mkdir -p "$out"
sed 's/ring_out_valid <= 1'"'"'b0;/ring_out_valid <= ring_out_valid;/' rtl/ste_ring_node.sv >"$out/ste_ring_node.sv"
if cmp -s rtl/ste_ring_node.sv "$out/ste_ring_node.sv"; then
  echo "reset_x_ring_valid: the reset of ring_out_valid was not found"
  exit 1
fi
python3 - "$out" >"$out/files.f" <<'LIST'
import glob
import json
import sys
design = json.load(open("design.json"))
for path in design["files"] + sorted(glob.glob("rtl/models/*.sv")) + ["tests/reset/reset_x_tb.sv"]:
    print(f"{sys.argv[1]}/ste_ring_node.sv" if path == "rtl/ste_ring_node.sv" else path)
LIST
echo "reset_x_ring_valid: $out/ste_ring_node.sv holds ring_out_valid through reset"
