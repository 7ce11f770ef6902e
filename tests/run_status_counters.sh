#!/usr/bin/env bash
# Status counter testbench

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/status_counters}
design=${DESIGN:-$root/rtl/top/status_counters.sv}

# Stop with a failure when a file is missing, never with a silent pass
fail() {
  echo "run_status_counters: $1"
  echo "0 passed, 1 failed"
  exit 1
}

sources=(
  "$design"
  "$root/tests/status_counters_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Build
echo "run_status_counters: building in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --timescale 1ns/1ps \
  --top-module status_counters_tb -Mdir "$build" \
  "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; fail "build failed, see $build/build.log"; }

# Run with every uninitialised register filled at random
echo "run_status_counters: running"
"$build/Vstatus_counters_tb" +verilator+quiet +verilator+seed+1 +verilator+rand+reset+2 > "$build/run.log" 2>&1
grep -v 'Verilog \$finish$' "$build/run.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
[ -n "$summary" ] || fail "the bench ended without its summary line"
[[ "$summary" == *" 0 failed" ]] || exit 1
exit 0
