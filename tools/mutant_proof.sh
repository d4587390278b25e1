#!/bin/bash
# Equivalence of a mutated RTL copy with the RTL (eqcheck)
#
# tools/mutant_proof.sh PATCH WRAPPER TOP OUT_DIR RTL_FILE...
# The RTL files are those under the wrapper. The patch applies to copies of
# them in OUT_DIR/src, the copy is synthesized as tools/mutant_synth.tcl does,
# and the netlist is proved against the unchanged RTL at the wrapper's ports.
set -euo pipefail
start=$SECONDS
tools=$(dirname "$(realpath "$0")")
patch_file=$(realpath "$1")
wrapper=$(realpath "$2")
top=$3
mkdir -p "$4"
out=$(realpath "$4")
shift 4
rtl=("$@")
threads=${MUTANT_THREADS:-4}
wall=${MUTANT_WALL:-900}

# The certificate checker runs beside the search. With 1 and 2 search threads
# the proof of the gen mutant kept 3.0 and 3.7 cores busy on average, so the
# search gets two threads less than the run may use.
search_threads=$((threads > 2 ? threads - 2 : 1))

for tool in gatesyn eqcheck patch; do
  command -v "$tool" >/dev/null || { echo "mutant: FAIL ($tool is not on PATH)"; exit 1; }
done

rm -rf "$out/src" "$out/synth" "$out/in" "$out/work"
mkdir -p "$out/src" "$out/in/lib" "$out/work"

# Apply the mutant to copies of the RTL
echo "mutant: applying $(basename "$patch_file") to copies in $out/src"
for file in "${rtl[@]}"; do
  mkdir -p "$out/src/$(dirname "$file")"
  cp "$file" "$out/src/$file"
done
patch -p1 --forward --batch --fuzz=0 -d "$out/src" <"$patch_file" >"$out/patch.log" 2>&1 \
  || { cat "$out/patch.log"; echo "mutant: FAIL (the patch does not apply)"; exit 1; }
sed 's/^/    /' "$out/patch.log"
changed=0
for file in "${rtl[@]}"; do
  cmp -s "$file" "$out/src/$file" || changed=1
done
[ $changed -eq 1 ] || { echo "mutant: FAIL (the patch changed none of the RTL files)"; exit 1; }
mutated=()
for file in "${rtl[@]}"; do mutated+=("$out/src/$file"); done

# Synthesize the mutated copy under the wrapper
echo "mutant: synthesizing the mutated copy under $top"
gatesyn "$tools/mutant_synth.tcl" "$out/synth" "$top" "$threads" "${mutated[@]}" "$wrapper" \
  >"$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; echo "mutant: FAIL (synthesis stopped)"; exit 1; }
test -s "$out/synth/$top.v" || { echo "mutant: FAIL (no netlist written)"; exit 1; }
grep -E '^(cells|registers) ' "$out/synth.log" | sed 's/^/    /'
cp "$out/synth/$top.v" "$out/in/net.v"
cp -r "$out/synth/stages" "$out/in/st"

# Unpack the libraries for the checker
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
lib_list=()
for vt in LVT SLVT; do
  for group in SIMPLE_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    lib=$lib_dir/asap7sc7p5t_$group
    name=$(basename "$lib" .gz)
    case $lib in
      *.gz) gunzip -c "$lib" >"$out/in/lib/$name" ;;
      *) cp "$lib" "$out/in/lib/$name" ;;
    esac
    lib_list+=("in/lib/$name")
  done
done

# Write the reference from the unchanged RTL
echo "mutant: writing the reference from the RTL"
ref_libs=()
for lib in "${lib_list[@]}"; do ref_libs+=(--lib "$out/$lib"); done
gatesyn ref --top "$top" "${ref_libs[@]}" --findings "$out/in/findings.txt" -o "$out/in/ref.v" \
  "${rtl[@]}" "$wrapper" >"$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; echo "mutant: FAIL (reference refused)"; exit 1; }

# Refuse a reference that can hold x, as tools/equiv.sh does
x_sources=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$out/in/findings.txt" \
  | grep -v '^x Const in ' || true)
past_end=$(grep -E '^warning .*can pass the end' "$out/in/findings.txt" || true)
if [ -n "$x_sources$past_end" ]; then
  echo "mutant: FAIL (the reference holds x)"
  printf '%s\n' "$x_sources" "$past_end" | grep . | sed 's/^/    /'
  exit 1
fi

# Write the job. Both sides start from a core reset, as the block always
# does, because the wrapper's model of the sequencer holds state of its own.
cd "$out"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  printf "liberty_files: ["
  printf "'%s', " "${lib_list[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: reset"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk]"
  echo "reset: {rst: 1}"
  echo "reset_cycles: 2"
  echo "hints: ['in/st']"
  echo "threads: $search_threads"
  echo "budget_wall_s: $wall"
  echo "report_json: work/report.json"
  echo "log_file: work/equiv.log"
} >job.yaml

echo "mutant: proving the mutated netlist against the RTL at the ports of $top"
set +e
eqcheck --config job.yaml >run.log 2>&1
status=$?
set -e
grep -E 'Found difference|diagnosis|Verdict' run.log | sed 's/^.*\[eqcheck\] /    /' || true
elapsed=$((SECONDS - start))
case $status in
  0) echo "mutant: PASS (equivalent, ${elapsed} s)" ;;
  1) echo "mutant: FAIL (not equivalent, ${elapsed} s)" ;;
  2) echo "mutant: FAIL (no answer, ${elapsed} s)" ;;
  *) echo "mutant: FAIL (exit $status, ${elapsed} s)" ;;
esac
exit $status
