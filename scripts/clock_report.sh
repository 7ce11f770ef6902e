#!/bin/sh
# Per-region clock report of the chip

set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/clock_report.sh [--estimate | --partition] REPORT_DIR"
estimate=0
partition=0
case "${1:-}" in
  --estimate) estimate=1; shift ;;
  --partition) partition=1; shift ;;
esac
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
mkdir -p "$reports" || exit 3

# Share the threads between the two corners, which run side by side
threads=${CLOCK_THREADS:-4}
corner_threads=$((threads / 2))
[ "$corner_threads" -ge 1 ] || corner_threads=1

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

# Prepare the parasitics
failed=0
incomplete=0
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
if [ $partition -eq 0 ] && [ -z "${TOP_NETLIST:-}" ]; then
  TOP_NETLIST=$TOP_SPEF_DIR/netlist.v
  netlist "$TOP_ODB" "$TOP_NETLIST" || failed=1
fi
for corner in slow fast; do
  spef "$PARTITION_ODB" "$PARTITION_SPEF_DIR/$corner.spef" $corner 0 || failed=1
  if [ $partition -eq 0 ]; then
    spef "$TOP_ODB" "$TOP_SPEF_DIR/$corner.$top_suffix" $corner $estimate || failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL: parasitics could not be made"
  echo "CLOCK FAIL: the report is incomplete"
  exit 3
fi

# Measure each corner in its own run
echo "Measuring the clock trees at both corners, logs in $reports"
for corner in slow fast; do
  if [ $partition -eq 1 ]; then
    FLAT_CORNER=$corner FLAT_THREADS=$corner_threads \
    FLAT_PARTITION_NETLIST=$PARTITION_NETLIST FLAT_PARTITION_SPEF=$PARTITION_SPEF_DIR/$corner.spef \
      sta -no_init -no_splash -exit scripts/clock_report.tcl > "$reports/clock_$corner.log" 2>&1 &
  else
    FLAT_CORNER=$corner FLAT_THREADS=$corner_threads FLAT_TOP_ESTIMATE=$estimate \
    FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_TOP_SPEF=$TOP_SPEF_DIR/$corner.$top_suffix \
    FLAT_PARTITION_NETLIST=$PARTITION_NETLIST FLAT_PARTITION_SPEF=$PARTITION_SPEF_DIR/$corner.spef \
      sta -no_init -no_splash -exit scripts/clock_report.tcl > "$reports/clock_$corner.log" 2>&1 &
  fi
done
wait
echo "Both corners measured"

# List the regions and ports, each of which must get its targets at each corner
if [ $partition -eq 1 ]; then
  regions="hist_partition"
  ports="rx_clk"
else
  regions="u_partition0 u_partition1 u_partition2 u_partition3 top"
  ports="rx0_clk rx1_clk rx2_clk rx3_clk"
fi
sections="Regions|Branches|Earliest and latest sinks (ns)|Generated clocks of core_clk|Registers behind a regional gate|Trunk latency at the regional gates (ns)|Port clock trees"

# Show each corner's tables, and keep them in the report file
# A SPEF name that the netlists lack is an unread part of the parasitics.
summary=$reports/clock_report.txt
{
  echo "Per-region clock report"
  echo "Databases: $TOP_ODB, $PARTITION_ODB"
  echo "Parasitics: scripts/extract_spef.tcl at each corner, in $TOP_SPEF_DIR and $PARTITION_SPEF_DIR"
  echo "Netlists: ${TOP_NETLIST:-none}, $PARTITION_NETLIST"
} > "$summary"
for corner in slow fast; do
  log=$reports/clock_$corner.log
  {
    echo ""
    echo "== $corner ($log)"
    awk '/^Clock report,/ { report = 1 } (report || /^(Parasitics:|Note:|ESTIMATE|FAIL:)/) && !/^(CLOCK|FIGURE) / { print }' "$log"
  } | tee -a "$summary"
  unknown=$(grep -a 'Warning 16[0-9][0-9]: .*\.spef' "$log" | grep -c -v '\.estimate\.spef')
  if [ "$unknown" -ne 0 ]; then
    grep -a 'Warning 16[0-9][0-9]: .*\.spef' "$log" | grep -v '\.estimate\.spef' | head -5
    echo "FAIL: $unknown SPEF names are not in the netlists" | tee -a "$summary"
    incomplete=1
  fi
  if ! grep -q '^CLOCK ' "$log"; then
    echo "FAIL: the run stopped early" | tee -a "$summary"
    tail -5 "$log"
    incomplete=1
  fi
  grep -q '^FAIL: ' "$log" && incomplete=1

  # Check that every section and every target was computed
  # Each pad edge that a sink uses gets its own skew and trunk targets.
  edges=$(sed -n 's/^Pad edges used: //p' "$log")
  {
    echo "$sections" | tr '|' '\n' | while read -r section; do
      grep -q "^$section\$" "$log" || echo "FAIL: section '$section' is missing at the $corner corner"
    done
    [ -n "$edges" ] || echo "FAIL: no pad edge was found at the $corner corner"
    for name in core_clk_insertion gated_register_share; do
      grep -q "^TARGET $name " "$log" || echo "FAIL: target $name was not computed at the $corner corner"
    done
    for edge in $edges; do
      names="core_clk_skew_domain_$edge"
      [ $partition -eq 1 ] || names="$names trunk_latency_spread_$edge"
      for name in $names; do
        grep -q "^TARGET $name " "$log" || echo "FAIL: target $name was not computed at the $corner corner"
      done
    done
    for region in $regions; do
      grep -q "^TARGET core_clk_skew_${region}_\(rise\|fall\) " "$log" || \
        echo "FAIL: no core_clk skew target of region $region at the $corner corner"
    done
    for port in $ports; do
      grep -q "^TARGET ${port}_insertion " "$log" || echo "FAIL: target ${port}_insertion was not computed at the $corner corner"
      grep -q "^TARGET ${port}_skew_\(rise\|fall\) " "$log" || echo "FAIL: no skew target of $port at the $corner corner"
    done
    if [ $partition -eq 0 ]; then
      grep -q "^FIGURE out_clk_insertion " "$log" || echo "FAIL: figure out_clk_insertion was not computed at the $corner corner"
    fi
  } > "$reports/missing_$corner.txt"
  if [ -s "$reports/missing_$corner.txt" ]; then
    tee -a "$summary" < "$reports/missing_$corner.txt"
    incomplete=1
  fi
done

# Check that both corners give the same targets
for corner in slow fast; do
  awk '/^TARGET / { print $2 }' "$reports/clock_$corner.log" | sort > "$reports/targets_$corner.txt"
done
if ! cmp -s "$reports/targets_slow.txt" "$reports/targets_fast.txt"; then
  echo "FAIL: the corners give different targets" | tee -a "$summary"
  diff "$reports/targets_slow.txt" "$reports/targets_fast.txt" | head -10
  incomplete=1
fi

# Show the figures that have no limit
echo "" | tee -a "$summary"
cat "$reports"/clock_slow.log "$reports"/clock_fast.log | grep -a '^FIGURE ' | tee -a "$summary"

# Judge each target by its worse corner
echo "" | tee -a "$summary"
cat "$reports"/clock_slow.log "$reports"/clock_fast.log | awk '
  /^TARGET / {
    name = $2; corner = $3; figure = $4 + 0; unit = $5; sense = $6; limit = $7
    if (!(name in worst)) { order[++count] = name }
    if (!(name in worst) || (sense == "limit" && figure > worst[name]) || (sense == "least" && figure < worst[name])) {
      worst[name] = figure; where[name] = corner; units[name] = unit; senses[name] = sense; limits[name] = limit
    }
  }
  END {
    missed = 0
    for (i = 1; i <= count; i++) {
      name = order[i]
      met = (senses[name] == "limit") ? worst[name] <= limits[name] : worst[name] >= limits[name]
      if (!met) missed++
      printf "CLOCK %-34s %8.3f %-2s %-5s %6.3f %-6s at %s\n", name, worst[name], units[name], senses[name], limits[name], met ? "met" : "missed", where[name]
    }
    exit missed > 0
  }' > "$reports/verdict.txt"
missed=$?
tee -a "$summary" < "$reports/verdict.txt"

# Give the verdict: exit 3 when the report is incomplete, 1 when a target is missed
verdict() {
  echo "$1" | tee -a "$summary"
  exit "$2"
}
if [ $incomplete -ne 0 ]; then
  verdict "CLOCK FAIL: the report is incomplete" 3
fi
if [ $partition -eq 1 ]; then
  verdict "CLOCK PARTITION: figures of the partition alone, no verdict" 0
fi
if [ $estimate -eq 1 ]; then
  verdict "CLOCK ESTIMATE: the top's wires are estimated from placement, so there is no verdict" 1
fi
if [ $missed -ne 0 ]; then
  verdict "CLOCK FAIL" 1
fi
verdict "CLOCK PASS" 0
