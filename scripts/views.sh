#!/bin/sh
# Hand-off views of both levels

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
  echo "usage: scripts/views.sh VIEWS_DIR" >&2
  exit 2
fi
views=$1

# Inputs, overridden from the environment
PARTITION_DIR=${PARTITION_DIR:-build/hist_partition}
TOP_DIR=${TOP_DIR:-build/banister_hist}
THREADS=${THREADS:-4}
UNMATCHED=${UNMATCHED:-'WARNING STA-(0138|0349|0351|0354|0356|0361|0363|0366|0471)\]'}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
partition_results=$PARTITION_DIR/results
top_results=$TOP_DIR/results

fail() {
  echo "VIEWS FAIL: $1"
  exit 1
}

# Check the final stages and their files
# Each stamp is named after the hash of its stage's inputs, so a missing one means
# that the build does not belong to this checkout.
for stamp in "${PARTITION_FINAL_STAMP:-}" "${PARTITION_FILL_STAMP:-}" "${PARTITION_ABSTRACT_STAMP:-}" \
    "${TOP_FINAL_STAMP:-}" "${TOP_SEAL_STAMP:-}"; do
  [ -n "$stamp" ] || fail "a stage stamp is not named; run make views"
  [ -f "$stamp" ] || fail "no stamp $stamp: that stage is not built for this checkout"
done
for file in $partition_results/6_final.odb $partition_results/6_final.v \
    $partition_results/hist_partition.gds $partition_results/hist_partition.lef \
    $partition_results/hist_partition_slow.lib $partition_results/hist_partition_typ.lib \
    $partition_results/hist_partition_fast.lib \
    $top_results/6_final.odb $top_results/6_final.v $top_results/banister_hist.gds; do
  [ -s "$file" ] || fail "missing or empty $file"
done
# Keep the logs and the extraction beside the folder, so that it holds the views alone
work=${views%/}-work
rm -rf "$views" "$work"
mkdir -p "$views/gds" "$views/lef" "$views/lib" "$views/netlist" "$views/spef" "$views/sdc" \
  "$views/clock" "$work" || fail "cannot make $views"
manifest=$views/manifest.tsv
: > "$manifest.rows"

# Record a view: its file in the folder, the stage that made it, and its source
record() {
  printf '%s\t%s\t%s\n' "$1" "$2" "$3" >> "$manifest.rows"
}

stage_of() {
  echo "$2 $(basename "$1" | cut -d- -f1) (stamp $(basename "$1"))"
}
partition_final=$(stage_of "$PARTITION_FINAL_STAMP" hist_partition)
partition_fill=$(stage_of "$PARTITION_FILL_STAMP" hist_partition)
partition_abstract=$(stage_of "$PARTITION_ABSTRACT_STAMP" hist_partition)
top_final=$(stage_of "$TOP_FINAL_STAMP" banister_hist)
top_seal=$(stage_of "$TOP_SEAL_STAMP" banister_hist)

# Check the pinout against the committed table first, since it is quick
echo "Views: pinout of the routed chip"
TOP_ODB=$top_results/6_final.odb PARTITION_LIB=$partition_results/hist_partition_slow.lib \
  scripts/pinout.sh "$views/pinout.rst" > "$work/pinout.log" 2>&1
status=$?
cat "$work/pinout.log"
[ $status -eq 0 ] || fail "the pinout could not be made"
if ! diff -u doc/pinout.rst "$views/pinout.rst"; then
  echo "The routed chip's pinout differs from the committed doc/pinout.rst (diff above)."
  echo "If the change is intended, run make pinout and commit doc/pinout.rst with it."
  fail "pinout differs"
fi
echo "Views: pinout matches doc/pinout.rst"
record pinout.rst "$top_final" "scripts/pinout.sh on $top_results/6_final.odb"

# Copy what the flow's stages wrote
echo "Views: copying GDS, LEF, Liberty and netlists"
copy() {
  cp "$1" "$views/$2" || fail "cannot copy $1"
  record "$2" "$3" "$1"
}
copy $top_results/banister_hist.gds gds/banister_hist.gds "$top_seal"
copy $partition_results/hist_partition.gds gds/hist_partition.gds "$partition_fill"
copy $partition_results/hist_partition.lef lef/hist_partition.lef "$partition_abstract"
for corner in slow typ fast; do
  copy $partition_results/hist_partition_$corner.lib lib/hist_partition_$corner.lib "$partition_abstract"
done

# Write each level's netlist with its antenna diodes, which are loads in the SPEF views
echo "Views: netlists with their antenna diodes"
for level in hist_partition banister_hist; do
  results=$partition_results
  stage=$partition_final
  if [ $level = banister_hist ]; then
    results=$top_results
    stage=$top_final
  fi
  NETLIST_ODB=$results/6_final.odb NETLIST_OUTPUT=$views/netlist/$level.v \
    openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl > "$work/netlist_$level.log" 2>&1
  status=$?
  grep '^NETLIST' "$work/netlist_$level.log"
  [ $status -eq 0 ] && grep -q '^NETLIST DONE' "$work/netlist_$level.log" || fail "the netlist of $level was not written"
  record "netlist/$level.v" "$stage" "scripts/write_netlist.tcl on $results/6_final.odb"
done

# Write the chip's outline
echo "Views: chip outline LEF"
VIEW_ODB=$top_results/6_final.odb VIEW_OUTPUT=$views/lef/banister_hist.lef \
  openroad -no_init -no_splash -threads "$THREADS" -exit scripts/view_lef.tcl > "$work/lef.log" 2>&1
grep '^VIEW' "$work/lef.log"
grep -q '^VIEW DONE' "$work/lef.log" || fail "the chip LEF was not written"
record lef/banister_hist.lef "$top_final" "scripts/view_lef.tcl on $top_results/6_final.odb"

# List the scan chains of both final netlists
echo "Views: scan chains"
python3 tests/scan_shift_netlist.py chains \
  --liberty "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
  --partition $partition_results/6_final.v --chip $top_results/6_final.v \
  --output "$work/chains.args" --list "$views/netlist/scan_chains.txt" > "$work/chains.log" 2>&1
status=$?
grep 'chain\|FAIL' "$work/chains.log"
[ $status -eq 0 ] || fail "the scan chains could not be traced"
record netlist/scan_chains.txt "$top_final" "tests/scan_shift_netlist.py on both final netlists"

# Measure the clocks, which extracts both levels at the slow and fast corners
echo "Views: clock report, with its extraction at the slow and fast corners"
extraction=$work/extraction
TOP_ODB=$top_results/6_final.odb TOP_NETLIST=$views/netlist/banister_hist.v TOP_SPEF_DIR=$extraction/banister_hist \
PARTITION_ODB=$partition_results/6_final.odb PARTITION_NETLIST=$views/netlist/hist_partition.v \
PARTITION_SPEF_DIR=$extraction/hist_partition CLOCK_THREADS=$THREADS \
  scripts/clock_report.sh "$work/clock" > "$work/clock_report.log" 2>&1
clock_status=$?
grep '^EXTRACT\|^CLOCK\|^FAIL' "$work/clock_report.log"
[ $clock_status -eq 0 ] || [ $clock_status -eq 1 ] || fail "the clock report is incomplete (exit $clock_status)"
cp "$work/clock/clock_report.txt" "$views/clock/clock_report.txt" || fail "no clock report file"
record clock/clock_report.txt "$top_final, $partition_final" "scripts/clock_report.sh on both final databases"

# Extract the typical corner, which the clock report does not use
for level in hist_partition banister_hist; do
  results=$partition_results
  [ $level = banister_hist ] && results=$top_results
  echo "Views: extracting $level at the typical corner"
  EXTRACT_ODB=$results/6_final.odb EXTRACT_SPEF=$extraction/$level/typ.spef EXTRACT_CORNER=typ \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/extract_spef.tcl \
    > "$extraction/$level/typ.log" 2>&1
  grep '^EXTRACT' "$extraction/$level/typ.log"
  grep -q '^EXTRACT DONE typ' "$extraction/$level/typ.log" || fail "$level could not be extracted at the typical corner"
done

# Collect the parasitics and write each level's constraints at each corner
for level in hist_partition banister_hist; do
  results=$partition_results
  stage=$partition_final
  [ $level = banister_hist ] && results=$top_results && stage=$top_final
  for corner in slow typ fast; do
    spef=$extraction/$level/$corner.spef
    [ -s "$spef" ] || fail "no extraction $spef"
    cp "$spef" "$views/spef/${level}_$corner.spef" || fail "cannot copy $spef"
    record "spef/${level}_$corner.spef" "$stage" "scripts/extract_spef.tcl on $results/6_final.odb"
    for mode in func shift; do
      echo "Views: constraints of $level, $mode mode, $corner corner"
      output=$views/sdc/$level.$mode.$corner.sdc
      VIEW_LEVEL=$level VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_ODB=$results/6_final.odb VIEW_SPEF=$spef \
      VIEW_OUTPUT=$output VIEW_PARTITION_LIB=$partition_results/hist_partition_$corner.lib \
        openroad -no_init -no_splash -threads "$THREADS" -exit scripts/view_sdc.tcl \
        > "$work/sdc_$level.$mode.$corner.log" 2>&1
      grep '^VIEW' "$work/sdc_$level.$mode.$corner.log"
      grep -q '^VIEW DONE' "$work/sdc_$level.$mode.$corner.log" || fail "no constraints for $level $mode $corner"
      if grep -E "$UNMATCHED" "$work/sdc_$level.$mode.$corner.log"; then
        fail "constraints/$level.$mode.sdc names objects that the routed $level lacks"
      fi
      record "sdc/$level.$mode.$corner.sdc" "$stage" "scripts/view_sdc.tcl with constraints/$level.$mode.sdc"
    done
  done
done

# Write the manifest
echo "Views: manifest"
# A patched copy of the sources names the repository that it came from in REPOSITORY
repository=${REPOSITORY:-.}
commit=$(git -C "$repository" rev-parse HEAD) || fail "no git commit"
state="clean"
[ -z "$(git -C "$repository" status --porcelain --untracked-files=no)" ] || state="with uncommitted changes"
clock_verdict=$(grep '^CLOCK \(PASS\|FAIL\)' "$views/clock/clock_report.txt" | tail -1)
missed=$(awk '/^CLOCK .* missed / { printf "%s%s %s %s at %s", separator, $2, $3, $4, $NF; separator = ", " }' \
  "$views/clock/clock_report.txt")
[ -z "$missed" ] || clock_verdict="$clock_verdict, missed: $missed"
{
  echo "# Banister-HIST hand-off views"
  echo "# commit $commit ($state)"
  echo "# partition build $PARTITION_DIR, chip build $TOP_DIR"
  echo "# clock report verdict: $clock_verdict"
  printf 'file\tbytes\tsha256\tstage\tmade from\n'
  while IFS='	' read -r file stage source; do
    bytes=$(wc -c < "$views/$file")
    sum=$(sha256sum "$views/$file" | cut -c1-64)
    printf '%s\t%s\t%s\t%s\t%s\n' "$file" "$bytes" "$sum" "$stage" "$source"
  done < "$manifest.rows"
} > "$manifest"
rm -f "$manifest.rows"
files=$(find "$views" -type f | grep -c -v '/manifest.tsv$')
listed=$(grep -c -v '^#\|^file	' "$manifest")
[ "$files" -eq "$listed" ] || fail "$files files in $views but $listed in the manifest"
echo "Views: $listed files in $views, listed in $manifest, logs in $work"
echo "Views: $clock_verdict"
echo "VIEWS DONE"
