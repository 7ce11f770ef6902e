#!/usr/bin/env bash
# Counter bank gating proof

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bank_equiv}

fail() {
  echo "run_bank_equiv: $1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v sby >/dev/null || fail "sby not found"
rm -rf "$build"
mkdir -p "$build"

# Bring the SRAM pins of a bank out as ports, so that both banks share one read port
expose() {
  python3 - "$1" "$2" "$3" <<'PY' || return 1
import re, sys
source, target, name = sys.argv[1:]
text = open(source).read()
ports = ('module %s (\n'
         '  output logic        sram_read_enable,\n'
         '  output logic [8:0]  sram_read_addr,\n'
         '  input  logic [31:0] sram_read_data,\n'
         '  output logic        sram_write_enable,\n'
         '  output logic [8:0]  sram_write_addr,\n'
         '  output logic [31:0] sram_write_data,' % name)
text, heads = re.subn(r'module counter_bank \(', ports, text)
text, macros = re.subn(r'  sram_2p_512x32 u_sram \(.*?\);\n',
                       '  assign sram_read_enable  = issue_valid;\n'
                       '  assign sram_read_addr    = issue_word;\n'
                       '  assign read_data         = sram_read_data;\n'
                       '  assign sram_write_enable = write_enable;\n'
                       '  assign sram_write_addr   = write_addr;\n'
                       '  assign sram_write_data   = write_data;\n', text, flags=re.S)
if heads != 1 or macros != 1:
    sys.exit('expose: %d module heads and %d SRAM instances matched in %s' % (heads, macros, source))
open(target, 'w').write(text)
PY
}

# Prove one gated bank against the ungated reference
prove() {
  local case=$1 bank=$2
  local folder="$build/$case"
  mkdir -p "$folder"
  cp "$bank" "$folder/counter_bank_gated.sv"
  cp "$root/tests/counter_bank_reference.sv" "$root/tests/counter_bank_miter.sv" "$folder/"
  cat > "$folder/equiv.sby" <<'SBY'
[options]
mode prove

[engines]
abc pdr

[script]
read -formal counter_bank_reference.sv counter_bank_gated.sv counter_bank_miter.sv
prep -top counter_bank_miter

[files]
counter_bank_reference.sv
counter_bank_gated.sv
counter_bank_miter.sv
SBY
  (cd "$folder" && timeout 600 sby -f equiv.sby > sby.log 2>&1)
  grep -o 'DONE ([A-Z]*' "$folder/sby.log" | tail -1 | sed 's/DONE (//'
}

# Prove the bank of this checkout
echo "run_bank_equiv: proving rtl/partition/counter_bank.sv against the ungated reference"
expose "$root/rtl/partition/counter_bank.sv" "$build/bank.sv" counter_bank_gated || fail "the bank's SRAM instance was not found"
result=$(prove design "$build/bank.sv")
echo "run_bank_equiv: design: ${result:-no result}"
[ "$result" = "PASS" ] || fail "the gated bank differs from the reference (or the proof did not finish), see $build/design/sby.log"

# Load older_data with the modify stage's flag, which the proof must refute
sed 's/    if (recent_valid) begin/    if (modify_valid) begin/' "$build/bank.sv" > "$build/bad.sv"
cmp -s "$build/bank.sv" "$build/bad.sv" && fail "the bad bank's edit matched nothing"
result=$(prove bad "$build/bad.sv")
echo "run_bank_equiv: bad bank (older_data loaded with modify_valid): ${result:-no result}"
[ "$result" = "FAIL" ] || fail "the proof did not refute the bad bank"

echo "2 passed, 0 failed"
