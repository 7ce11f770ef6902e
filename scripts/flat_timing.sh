#!/bin/sh
# Flat timing of the chip

set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--estimate] REPORT_DIR"
estimate=0
if [ "${1:-}" = "--estimate" ]; then
  estimate=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "$usage" >&2
  exit 2
fi
reports=$1

# Inputs, overridden from the environment
TOP_ODB=${TOP_ODB:-build/banister_hist/results/6_final.odb}
TOP_SPEF_DIR=${TOP_SPEF_DIR:-build/banister_hist/spef}
PARTITION_ODB=${PARTITION_ODB:-build/hist_partition/results/6_final.odb}
PARTITION_SPEF_DIR=${PARTITION_SPEF_DIR:-build/hist_partition/spef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p "$reports" || exit 1

# Extract a level's SPEF for a corner, every run, since a database's date says nothing of its content
# spef ODB SPEF CORNER ESTIMATE [NETLIST]
spef() {
  echo "Extracting $2 from $1"
  mkdir -p "$(dirname "$2")" || return 1
  EXTRACT_ODB=$1 EXTRACT_SPEF=$2 EXTRACT_CORNER=$3 EXTRACT_ESTIMATE=$4 EXTRACT_NETLIST=${5:-} \
    openroad -no_init -no_splash -threads 1 -exit scripts/extract_spef.tcl > "${2%.spef}.log" 2>&1
  status=$?
  grep '^EXTRACT\|^ESTIMATE' "${2%.spef}.log"
  return $status
}

# Write a level's netlist from the database that the parasitics come from, with its antenna
# diodes, which the flow's final netlist leaves out though they are loads in the parasitics.
# A netlist named in the environment (TOP_NETLIST, PARTITION_NETLIST) is read in its place.
# netlist ODB VERILOG
netlist() {
  mkdir -p "$(dirname "$2")" || return 1
  NETLIST_ODB=$1 NETLIST_OUTPUT=$2 \
    openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl > "${2%.v}.log" 2>&1
  status=$?
  grep '^NETLIST' "${2%.v}.log"
  [ $status -eq 0 ] && grep -q '^NETLIST DONE' "${2%.v}.log"
}

# Prepare the parasitics of both levels
failed=0
top_suffix=spef
if [ $estimate -eq 1 ]; then
  echo "ESTIMATE: the top's wires are estimated from its placed database $TOP_ODB"
  top_suffix=estimate.spef
  rm -f "$TOP_SPEF_DIR"/*.estimate.spef
fi
if [ -z "${PARTITION_NETLIST:-}" ]; then
  PARTITION_NETLIST=$PARTITION_SPEF_DIR/netlist.v
  netlist "$PARTITION_ODB" "$PARTITION_NETLIST" || failed=1
fi
if [ -z "${TOP_NETLIST:-}" ]; then
  TOP_NETLIST=$TOP_SPEF_DIR/netlist.v
  netlist "$TOP_ODB" "$TOP_NETLIST" || failed=1
fi
for corner in slow fast; do
  spef "$PARTITION_ODB" "$PARTITION_SPEF_DIR/$corner.spef" $corner 0 || failed=1
  spef "$TOP_ODB" "$TOP_SPEF_DIR/$corner.$top_suffix" $corner $estimate || failed=1
done
if [ $failed -ne 0 ]; then
  echo "FAIL: parasitics could not be made"
  echo "FLAT FAIL"
  exit 1
fi

# Time each corner and mode in its own run, four runs of one thread at a time
echo "Timing func and shift at both corners, logs in $reports"
for corner in slow fast; do
  for mode in func shift; do
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_THREADS=1 FLAT_TOP_ESTIMATE=$estimate \
    FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_TOP_SPEF=$TOP_SPEF_DIR/$corner.$top_suffix \
    FLAT_PARTITION_NETLIST=$PARTITION_NETLIST FLAT_PARTITION_SPEF=$PARTITION_SPEF_DIR/$corner.spef \
      sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$reports/${mode}_$corner.log" 2>&1 &
  done
done
wait

# Collect the results
# A SPEF name that the netlists lack is an unread part of the parasitics.
verdicts=""
for corner in slow fast; do
  for mode in func shift; do
    log=$reports/${mode}_$corner.log
    echo ""
    echo "== $mode $corner ($log)"
    sed -n -e '/^Summary,/,/^$/p' -e '/^Paths through the partition pins/,/^$/p' \
      -e '/^Parasitics:\|^Note:\|^FAIL:\|^ESTIMATE/p' "$log"
    unknown=$(grep -a 'Warning 16[0-9][0-9]: .*\.spef' "$log" | grep -c -v '\.estimate\.spef')
    echo "SPEF names not in the netlists: $unknown"
    if [ "$unknown" -ne 0 ]; then
      grep -a 'Warning 16[0-9][0-9]: .*\.spef' "$log" | grep -v '\.estimate\.spef' | head -5
      echo "FAIL: $unknown SPEF names are not in the netlists"
      failed=1
    fi
    line=$(grep -a "^FLAT $mode " "$log")
    verdict=$(grep -a '^FLAT \(PASS\|FAIL\|ESTIMATE\)$' "$log" | tail -1)
    if [ -z "$line" ] || [ -z "$verdict" ]; then
      echo "FAIL: the run stopped early"
      tail -5 "$log"
      failed=1
      line="FLAT $mode $corner did not finish"
    fi
    verdicts="$verdicts$line
"
    [ "$verdict" = "FLAT FAIL" ] && failed=1
  done
done

echo ""
printf "%s" "$verdicts"
if [ $failed -ne 0 ]; then
  echo "FLAT FAIL"
  exit 1
fi
if [ $estimate -eq 1 ]; then
  echo "FLAT ESTIMATE: the top's wires are estimated from placement, so there is no verdict"
  exit 1
fi
echo "FLAT PASS"
