#!/usr/bin/env bash
# Chip testbench on the flat routed netlists

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
partition_netlist=${1:-${PARTITION_NETLIST:-$root/build/hist_partition/results/6_final.v}}
chip_netlist=${2:-${CHIP_NETLIST:-$root/build/banister_hist/results/6_final.v}}
source=${3:-${BENCH_SOURCE:-$root}}
tests=${TESTS:-workload test_mode}
build=${BUILD_DIR:-$root/build/flat_bench}
seed=${SEED:-1}
build_limit=${BUILD_LIMIT:-1800}
time_limit=${TIME_LIMIT:-600}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# Stop with a failure when a tool or file is missing, never with a silent pass
fail() {
  echo "run_flat_bench: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# Read the cells from the PDK at run time: Liberty for the standard cells and pads, Verilog for the SRAM
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
)
sram=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${liberty[@]}" "${sram[@]}" "$root/tests/scan_shift_netlist.py" "$partition_netlist" "$chip_netlist" \
  "$source/design.json"; do
  [ -f "$file" ] || fail "missing $file"
done

# Take the bench's top, files and runs and the core clock period from the source folder's design.json
mkdir -p "$build"
python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
print(len(design["bench"]["files"]))
for line in design["bench"]["files"] + design["bench"]["plusargs"]:
    print(line)
' "$source/design.json" > "$build/bench.list" || fail "cannot read the bench from $source/design.json"
mapfile -t bench < "$build/bench.list"
top=${bench[0]}
period=${bench[1]}
file_count=${bench[2]}
[ "$file_count" -gt 0 ] || fail "no bench files in $source/design.json"
bench_files=()
# A design.json of a patched copy names its files from the project's root
for name in "${bench[@]:3:$file_count}"; do
  if [ -f "$source/$name" ]; then
    bench_files+=("$source/$name")
  elif [ -f "$root/$name" ]; then
    bench_files+=("$root/$name")
  else
    fail "missing $source/$name"
  fi
done

# Choose the runs: the named tests, or every run of design.json for 'all'
runs=()
if [ "$tests" = all ]; then
  runs=("${bench[@]:$((3 + file_count))}")
else
  for test in $tests; do
    runs+=("+test=$test")
  done
fi
[ "${#runs[@]}" -gt 0 ] || fail "no run chosen"

# Check that the chip netlist drops in for the RTL: the bench's ports on its top, and every partition from
# the partition's own netlist rather than from a black box
echo "run_flat_bench: checking the netlists against the bench"
python3 -c '
import re
import sys

def modules(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    found = {}
    for match in re.finditer(r"\bmodule\s+\\?(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        ports = [port.strip().lstrip("\\") for port in match.group(2).split(",") if port.strip()]
        found[match.group(1)] = (ports, match.group(3))
    return found

chip = modules(sys.argv[1])
partition = modules(sys.argv[2])
bench = re.sub(r"//[^\n]*", "", "".join(open(path).read() for path in sys.argv[3:]))
problems = []

# Top ports against the bench connections
instance = re.search(r"\bbanister_hist\s+dut\s*\((.*?)\);", bench, re.S)
if "banister_hist" not in chip:
    problems.append("no module banister_hist in %s" % sys.argv[1])
elif instance is None:
    problems.append("no banister_hist dut instance in the bench")
else:
    netlist_ports = set(chip["banister_hist"][0])
    bench_ports = set(re.findall(r"\.(\w+)\s*\(", instance.group(1)))
    if netlist_ports != bench_ports:
        problems.append("top ports differ: netlist only %s, bench only %s"
                        % (sorted(netlist_ports - bench_ports), sorted(bench_ports - netlist_ports)))

# Partitions from their own netlist
if "hist_partition" in chip:
    problems.append("%s defines hist_partition itself" % sys.argv[1])
if "hist_partition" not in partition or not re.search(r"\bsg13g2_\w+\s+\S+\s*\(", partition["hist_partition"][1]):
    problems.append("%s has no hist_partition with cells" % sys.argv[2])
placed = len(re.findall(r"^\s*hist_partition\s+\S+\s*\(", chip.get("banister_hist", ([], ""))[1], re.M))
if placed != 4:
    problems.append("banister_hist holds %d instances of hist_partition, not 4" % placed)

for problem in problems:
    print("run_flat_bench: %s" % problem)
sys.exit(1 if problems else 0)
' "$chip_netlist" "$partition_netlist" "${bench_files[@]}" || fail "the netlists do not fit the bench"

# Write the cell models. Bond pads, corners and pad fillers have no function and no Liberty.
echo "run_flat_bench: writing cell models into $build"
python3 "$root/tests/scan_shift_netlist.py" models --liberty "${liberty[@]}" \
  --netlist "$partition_netlist" "$chip_netlist" --passive 'bondpad_*' 'sg13g2_Corner' 'sg13g2_Filler*' \
  --output "$build/cells.v" || fail "cannot write the cell models"

# Build the bench on the netlists, with registers that start at random values. Every net gets an edge out
# of its starting value, as in a four-state simulator: a reset synchronizer that starts low would otherwise
# never clear the flip-flops behind a synthesized clock gate, whose clock stops in reset, because the cell
# models clear on the edge of their reset pin. FUNCTIONAL selects the SRAM model without timing checks.
echo "run_flat_bench: building $top with verilator, limit $build_limit s"
start=$SECONDS
rm -rf "$build/obj"
timeout "$build_limit" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --x-initial-edge --timescale 1ns/1ps +define+FUNCTIONAL \
  --top-module "$top" -Mdir "$build/obj" "$build/cells.v" "${sram[@]}" "$partition_netlist" "$chip_netlist" \
  "${bench_files[@]}" > "$build/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | head -n 20
  [ "$status" -ne 124 ] || fail "the build timed out after $build_limit s"
  fail "build failed, see $build/build.log"
fi
echo "run_flat_bench: built in $((SECONDS - start)) s"

passed=0
failed=0

# Run each with the registers and the SRAMs at random starting values, and the core clock period last
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  read -r -a plusargs <<< "$run"
  echo "run_flat_bench: $name: running, seed $seed, limit $time_limit s"
  start=$SECONDS
  timeout "$time_limit" "$build/obj/V$top" +verilator+quiet +verilator+seed+"$seed" +verilator+rand+reset+2 \
    "${plusargs[@]}" +period_ns="$period" > "$log" 2>&1
  status=$?
  elapsed=$((SECONDS - start))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
  toggles=$(grep -E '^SCAN_OUT toggles ' "$log" | tail -n 1)
  phase=$(grep -E '^OUT_PHASE ' "$log" | tail -n 1)
  grep -E '^ERROR|^BENCH FAIL|^%Error' "$log" | head -n 12
  [ -z "$toggles" ] || echo "run_flat_bench: $name: $toggles"
  [ -z "$phase" ] || echo "run_flat_bench: $name: $phase"

  # Judge the run: BENCH PASS last, no failure before it, the output phase line, and the toggle line from the
  # workload
  if [ "$status" -eq 124 ]; then
    verdict="timed out after $time_limit s"
  elif [ -z "$last" ]; then
    verdict="printed nothing (exit $status)"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="ended with '$last' (exit $status)"
  elif grep -qE '^BENCH FAIL|^%Error|^ERROR' "$log"; then
    verdict="reported a failure before BENCH PASS"
  elif [ "$status" -ne 0 ]; then
    verdict="ended with exit $status"
  elif [ -z "$phase" ]; then
    verdict="printed no OUT_PHASE line"
  elif [ "$name" = test=workload ] && [ -z "$toggles" ]; then
    verdict="printed no SCAN_OUT toggles line"
  else
    verdict=""
  fi
  if [ -z "$verdict" ]; then
    echo "run_flat_bench: $name: PASS in $elapsed s, ${cycles:-unknown} core cycles"
    passed=$((passed + 1))
  else
    echo "run_flat_bench: $name: FAIL in $elapsed s, the run $verdict, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
