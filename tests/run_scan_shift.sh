#!/usr/bin/env bash
# Scan shift simulation through every chain

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
partition_netlist=${1:-${PARTITION_NETLIST:-$root/build/hist_partition/results/6_final.v}}
chip_netlist=${2:-${CHIP_NETLIST:-$root/build/banister_hist/results/6_final.v}}
levels=${LEVELS:-partition chip}
build=${BUILD_DIR:-$root/build/scan_shift}
simulator=${SIMULATOR:-verilator}
seed=${SEED:-1}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# Stop with a failure when a tool or file is missing, never with a silent pass
fail() {
  echo "run_scan_shift: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
case "$simulator" in
  verilator) tools=(python3 verilator timeout); time_limit=${TIME_LIMIT:-600} ;;
  icarus) tools=(python3 iverilog vvp timeout); time_limit=${TIME_LIMIT:-7200} ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in "${tools[@]}"; do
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
tests=(
  "$root/tests/scan_shift_netlist.py"
  "$root/tests/scan_shift_lane.sv"
  "$root/tests/scan_shift_partition_tb.sv"
  "$root/tests/scan_shift_chip_tb.sv"
)
for file in "${liberty[@]}" "${sram[@]}" "${tests[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Check the netlists of the levels asked for
netlists=()
for level in $levels; do
  case "$level" in
    partition) netlists+=("$partition_netlist") ;;
    chip) netlists+=("$partition_netlist" "$chip_netlist") ;;
    *) fail "unknown level $level" ;;
  esac
done
[ "${#netlists[@]}" -gt 0 ] || fail "no level to run"
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing netlist $file"
done

# Write the cell models. Bond pads, corners and pad fillers have no function and no Liberty.
mkdir -p "$build"
echo "run_scan_shift: writing cell models into $build"
python3 "$root/tests/scan_shift_netlist.py" models --liberty "${liberty[@]}" --netlist "${netlists[@]}" \
  --passive 'bondpad_*' 'sg13g2_Corner' 'sg13g2_Filler*' --output "$build/cells.v" \
  || fail "cannot write the cell models"

passed=0
failed=0

# Trace, build and shift one level: its name, bench and netlists, the partition's first
run_level() {
  local level=$1
  local top=$2
  local folder="$build/$level"
  local trace=(--partition "$3")
  local trace_status
  local status
  local summary
  local command
  local lengths
  local sources=("$root/tests/$top.sv" "$root/tests/scan_shift_lane.sv" "${@:3}" "$build/cells.v" "${sram[@]}")
  [ "$#" -lt 4 ] || trace+=(--chip "$4")
  mkdir -p "$folder"
  rm -f "$folder/chains.args"

  # Trace the chains, which gives each its length in shift cycles
  echo "run_scan_shift: $level: tracing the chains"
  python3 "$root/tests/scan_shift_netlist.py" chains --liberty "${liberty[@]}" "${trace[@]}" \
    --output "$folder/chains.args" 2>&1 | tee "$folder/trace.log"
  trace_status=${PIPESTATUS[0]}
  if [ "$trace_status" -ne 0 ]; then
    echo "run_scan_shift: $level: chain structure FAIL"
    failed=$((failed + 1))
  else
    echo "run_scan_shift: $level: chain structure PASS"
    passed=$((passed + 1))
  fi
  if [ ! -s "$folder/chains.args" ]; then
    echo "run_scan_shift: $level: chain length unknown, nothing shifted, FAIL"
    failed=$((failed + 1))
    return
  fi

  # Build the bench with the netlists and the models
  echo "run_scan_shift: $level: building with $simulator"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
      --timescale 1ns/1ps +define+FUNCTIONAL --top-module "$top" -Mdir "$folder/obj" \
      "${sources[@]}" > "$folder/build.log" 2>&1
    status=$?
    command=("$folder/obj/V$top" +verilator+quiet +verilator+seed+"$seed" +verilator+rand+reset+2)
  else
    iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$folder/$top.vvp" "${sources[@]}" > "$folder/build.log" 2>&1
    status=$?
    command=(vvp -n "$folder/$top.vvp")
  fi
  if [ "$status" -ne 0 ]; then
    grep -E '%Error|error' "$folder/build.log" | head -n 20
    echo "run_scan_shift: $level: build failed, see $folder/build.log, FAIL"
    failed=$((failed + 1))
    return
  fi

  # Shift, with the traced lengths
  echo "run_scan_shift: $level: shifting, seed $seed, limit $time_limit s"
  read -r -a lengths < "$folder/chains.args"
  timeout "$time_limit" "${command[@]}" +seed="$seed" "${lengths[@]}" > "$folder/run.log" 2>&1
  status=$?
  grep -v 'Verilog \$finish$' "$folder/run.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "run_scan_shift: $level: the simulation timed out after $time_limit s, FAIL"
    failed=$((failed + 1))
  elif [ -z "$summary" ]; then
    echo "run_scan_shift: $level: the bench ended without its summary line (exit $status), FAIL"
    failed=$((failed + 1))
  else
    passed=$((passed + ${summary%% *}))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
    if [[ "$summary" == *" 0 failed" && "$status" -eq 0 ]]; then
      echo "run_scan_shift: $level: shift PASS"
    else
      echo "run_scan_shift: $level: shift FAIL"
      [ "$status" -eq 0 ] || failed=$((failed + 1))
    fi
  fi
}

for level in $levels; do
  start=$SECONDS
  if [ "$level" = partition ]; then
    run_level partition scan_shift_partition_tb "$partition_netlist"
  else
    run_level chip scan_shift_chip_tb "$partition_netlist" "$chip_netlist"
  fi
  echo "run_scan_shift: $level: $((SECONDS - start)) s"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
