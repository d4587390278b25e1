#!/bin/bash
# Equivalence of a netlist with the RTL (eqcheck)
#
# tools/equiv.sh NETLIST STAGES_DIR OUT_DIR RTL_FILE...
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the resolved folder with its inputs one below.
set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
shift 3
rtl=("$@")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  for group in SIMPLE_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
srams=(fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64)

# Unpack the libraries for the checker
rm -rf "$out/in" "$out/work"
mkdir -p "$out/in/lib" "$out/work"
lib_list=()
for lib in "${libs[@]}"; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) gunzip -c "$lib" >"$out/in/lib/$name" ;;
    *) cp "$lib" "$out/in/lib/$name" ;;
  esac
  lib_list+=("in/lib/$name")
done
for sram in "${srams[@]}"; do
  cp "$lib_dir/$sram.lib" "$out/in/lib/$sram.lib"
  lib_list+=("in/lib/$sram.lib")
done

# Write the reference from the RTL, SRAMs as boxes, without the scan outputs
echo "equiv: writing the reference"
ref_libs=()
for lib in "${lib_list[@]}"; do ref_libs+=(--lib "$out/$lib"); done
boxes=()
for sram in "${srams[@]}"; do boxes+=(--blackbox "$sram"); done
gatesyn ref --top ste_top "${ref_libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${rtl[@]}" >"$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; echo "equiv: reference refused"; exit 1; }
echo "equiv: reference findings by kind:"
cut -d' ' -f1 "$out/in/findings.txt" | sort | uniq -c | sed 's/^/    /'
grep -v '^\(wire\|module\|memory\|file\) ' "$out/in/findings.txt" | sed 's/^/    /' || true

# Refuse a reference that can hold x. Under golden_x free every x of the
# reference is a free value that the netlist has to match, so any x that still
# reaches a compared point fails the proof as well. The constant x that is left
# is the unused default of case and enable logic ("x Const").
x_sources=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$out/in/findings.txt" \
  | grep -v '^x Const in ' || true)
past_end=$(grep -E '^warning .*can pass the end' "$out/in/findings.txt" || true)
if [ -n "$x_sources$past_end" ]; then
  echo "equiv: FAIL (the reference holds x)"
  printf '%s\n' "$x_sources" "$past_end" | grep . | sed 's/^/    /'
  exit 1
fi

# Take the scan outputs off a copy of the netlist
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+\[16:0\]\s+scan_out;", "wire [16:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$stages" "$out/in/st"

# Write the job
cd "$out"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: ste_top"
  echo "verilog_design2_top: ste_top"
  printf "liberty_files: ["
  printf "'%s', " "${lib_list[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk, ring_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/st']"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "report_json: work/report.json"
  echo "log_file: work/equiv.log"
} >job.yaml

echo "equiv: proving $(basename "$netlist") against the RTL"
set +e
eqcheck --config job.yaml >run.log 2>&1
status=$?
set -e
tail -15 run.log
case $status in
  0) echo "equiv: PASS (equivalent)" ;;
  1) echo "equiv: FAIL (not equivalent)" ;;
  2) echo "equiv: FAIL (no answer)" ;;
  *) echo "equiv: FAIL (exit $status)" ;;
esac
exit $status
