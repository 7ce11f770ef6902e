#!/bin/sh
# Chip pinout table

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
  echo "usage: scripts/pinout.sh OUTPUT.rst" >&2
  exit 2
fi
output=$1

# Inputs, overridden from the environment
TOP_ODB=${TOP_ODB:-build/banister_hist/results/6_final.odb}
PARTITION_LIB=${PARTITION_LIB:-build/hist_partition/results/hist_partition_slow.lib}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=$(mktemp -d) || exit 1
trap 'rm -rf "$work"' EXIT

# Classify the ports in shift mode first, then write the table in functional mode
for mode in shift func; do
  echo "Pinout: reading $TOP_ODB in $mode mode"
  target=$work/shift.tsv
  [ "$mode" = func ] && target=$work/pinout.rst
  PINOUT_ODB=$TOP_ODB PINOUT_PARTITION_LIB=$PARTITION_LIB PINOUT_MODE=$mode PINOUT_OUTPUT=$target \
  PINOUT_SHIFT=$work/shift.tsv \
    openroad -no_init -no_splash -threads 1 -exit scripts/pinout.tcl > "$work/$mode.log" 2>&1
  status=$?
  grep '^Pinout\|^PINOUT' "$work/$mode.log"
  if [ $status -ne 0 ] || ! grep -q "^PINOUT DONE $mode" "$work/$mode.log"; then
    tail -5 "$work/$mode.log"
    echo "PINOUT FAIL: the $mode run did not finish"
    exit 1
  fi
done

mkdir -p "$(dirname "$output")" && cp "$work/pinout.rst" "$output" || exit 1
echo "Pinout written to $output"
