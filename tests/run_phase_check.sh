#!/usr/bin/env bash
# Output phase check on a moved copy

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/phase_check}
test=${TEST:-readout_traffic}
seed=${SEED:-1}
build_limit=${BUILD_LIMIT:-900}
time_limit=${TIME_LIMIT:-300}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# Stop with a failure when a tool or file is missing, never with a silent pass
fail() {
  echo "run_phase_check: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 verilator timeout cmp; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# Take the cells from the PDK at run time: Liberty for the standard cells and pads, Verilog for the SRAM
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
)
sram=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
serializer=rtl/top/out_serializer.sv
for file in "${liberty[@]}" "${sram[@]}" "$root/tests/scan_shift_netlist.py" "$root/design.json" "$root/$serializer"; do
  [ -f "$file" ] || fail "missing $file"
done

# Copy the RTL, the bench and design.json
copy="$build/source"
echo "run_phase_check: copying the sources into $copy"
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$copy/" || fail "cannot copy the sources"

# Move the output registers to the core edges at which out_clk rises: their enable becomes !out_phase
python3 - "$copy/$serializer" <<'EOF' || fail "cannot move the output registers' phase in the copy"
import re
import sys
path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(end\s+else\s+if\s*\()out_phase(\)\s*begin\s*\n\s*out_data\s*<=)")
moved, count = pattern.subn(r"\1!out_phase\2", text)
if count != 1:
    print("run_phase_check: %d output register enables found in %s, expected 1" % (count, path))
    sys.exit(1)
open(path, "w").write(moved)
EOF
cmp -s "$root/$serializer" "$copy/$serializer" && fail "the copy of $serializer is unchanged"
echo "run_phase_check: moved the output registers in the copy:"
diff "$root/$serializer" "$copy/$serializer"
changed=$(diff "$root/$serializer" "$copy/$serializer" | grep -c '^[<>]')
[ "$changed" -eq 2 ] || fail "the edit changed $changed lines of $serializer, expected one"

# Write models of the kit cells that the RTL instantiates, from Liberty
echo "run_phase_check: writing cell models into $build"
grep -rhoE '^\s*sg13g2_\w+\s+\w+\s*\(' "$root/rtl" "$copy/rtl" | awk '{print $1}' | sort -u \
  | awk 'BEGIN { print "module kit_cells;" } { printf "  %s u_%d ();\n", $1, NR } END { print "endmodule" }' \
  > "$build/kit_cells.v"
python3 "$root/tests/scan_shift_netlist.py" models --liberty "${liberty[@]}" --netlist "$build/kit_cells.v" \
  --passive 'bondpad_*' --output "$build/cells.v" || fail "cannot write the cell models"

# Build the bench of one source folder as sign-off does, and run one short test: its name and folder. The
# files and the core clock period come from that folder's design.json. Sets summary, checked, missed, verdict and log.
run_bench() {
  local label=$1
  local folder=$2
  local files=()
  local status
  local start
  python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
for name in design["files"] + design["bench"]["files"]:
    print(name)
' "$folder/design.json" > "$build/$label.list" || fail "cannot read the bench from $folder/design.json"
  mapfile -t bench < "$build/$label.list"
  top=${bench[0]}
  period=${bench[1]}
  for name in "${bench[@]:2}"; do
    [ -f "$folder/$name" ] || fail "missing $folder/$name"
    files+=("$folder/$name")
  done
  printf '%s\n' "${files[@]}" | grep -qx "$folder/$serializer" || fail "$folder/design.json does not name $serializer"

  # Verilator with timing, FUNCTIONAL for the SRAM model and unique X values, as in sign-off's bench
  echo "run_phase_check: $label: building $top with verilator, limit $build_limit s"
  start=$SECONDS
  rm -rf "$build/$label"
  timeout "$build_limit" verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module "$top" -Mdir "$build/$label" \
    "$build/cells.v" "${sram[@]}" "${files[@]}" > "$build/$label.build.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    grep -E '%Error' "$build/$label.build.log" | head -n 20
    [ "$status" -ne 124 ] || fail "$label: the build timed out after $build_limit s"
    fail "$label: build failed, see $build/$label.build.log"
  fi
  echo "run_phase_check: $label: built in $((SECONDS - start)) s"

  log="$build/$label.test=$test.log"
  echo "run_phase_check: $label: running +test=$test, seed $seed, limit $time_limit s"
  timeout "$time_limit" "$build/$label/V$top" +verilator+seed+"$seed" +test="$test" +period_ns="$period" > "$log" 2>&1
  status=$?
  [ "$status" -ne 124 ] || fail "$label: the simulation timed out after $time_limit s, see $log"
  grep -q "^\[.*\] test $test, core clock" "$log" || fail "$label: the simulation did not start +test=$test (exit $status), see $log"
  grep -E 'output port: PHASE' "$log" | head -n 3
  summary=$(grep -E '^OUT_PHASE ' "$log" | tail -n 1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  checked=$(echo "$summary" | sed -n 's/^OUT_PHASE \([0-9]*\) changes .*/\1/p')
  missed=$(echo "$summary" | sed -n 's/.* checked against out_clk.s falling edge, \([0-9]*\) missed.*/\1/p')
  echo "run_phase_check: $label: ${summary:-no OUT_PHASE line}"
  echo "run_phase_check: $label: ${verdict:-no BENCH verdict}"
}

# The unchanged sources first: the same build and test must pass with changes checked and none missed, so
# that the moved copy fails for its phase alone
run_bench unchanged "$root"
if [ "$verdict" != "BENCH PASS" ] || [ -z "$checked" ] || [ "$checked" -eq 0 ] || [ "$missed" != 0 ]; then
  fail "unchanged: the test must pass with output changes checked and none missed, see $log"
fi

# Then the moved copy, which passes only when the phase check fires: misses counted at the end of the run,
# or its message before a stop
run_bench moved "$copy"
if [ -n "$missed" ] && [ "$missed" -gt 0 ]; then
  echo "run_phase_check: moved: the phase check caught the moved output registers, $missed of $checked changes missed"
elif [ -z "$summary" ] && grep -q 'output port: PHASE' "$log"; then
  echo "run_phase_check: moved: the phase check caught the moved output registers before the run stopped"
else
  fail "moved: the phase check did not fire on the moved output registers, see $log"
fi
[[ "$verdict" == "BENCH FAIL"* ]] || fail "moved: the run did not end with BENCH FAIL, see $log"
echo "1 passed, 0 failed"
exit 0
