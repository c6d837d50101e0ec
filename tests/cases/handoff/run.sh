#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
: "${WORK:?}" "${TIMER:?}" "${TIMING_LIBS:?}"
views="python3 $root/checks/handoff/views.py"
generate="python3 $root/flow/scripts/handoff_sdc.py"
report="python3 $root/checks/timing/crossing_report.py"
rm -rf "$WORK"
mkdir -p "$WORK"
python3 "$here/make_cases.py" "$WORK" || exit 1

passed=0
failed=0

# A case passes when the check fails and names the expected fault.
try() {
  local name=$1 expected=$2
  shift 2
  local output code
  output=$("$@" 2>&1)
  code=$?
  if [ "$code" -ne 0 ] && grep -qF -- "$expected" <<< "$output"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $code, wanted a failure with '$expected'"
    tail -3 <<< "$output" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# The good input of each check must pass, or its failing cases prove nothing.
good() {
  local name=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "MISS $name: the good input failed"
    tail -3 <<< "$output" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# LIBERTY
lib=$WORK/liberty
good liberty-good $views liberty --cell case_block --slow $lib/slow.lib --typical $lib/typical.lib --fast $lib/fast.lib
try liberty-fast-as-slow "clock to output FF < TT < SS on 0 of" \
  $views liberty --cell case_block --slow $lib/slow.lib --typical $lib/typical.lib --fast $lib/fast_as_slow.lib
try liberty-no-latency "fast view has no min_clock_tree_path at clk" \
  $views liberty --cell case_block --slow $lib/slow.lib --typical $lib/typical.lib --fast $lib/fast_no_latency.lib

# LEF
good lef-good $views lef $WORK/lef/good.lef --cell case_block --layers M1 M2 M3 M4 M5
try lef-pin-inside "pin q on M5 at (12.0, 4.9) lies on no single edge" \
  $views lef $WORK/lef/pin_inside.lef --cell case_block --layers M1 M2 M3 M4 M5
try lef-no-m3 "no obstruction over the whole block on M3" \
  $views lef $WORK/lef/no_m3.lef --cell case_block --layers M1 M2 M3 M4 M5

# GDS
gds=$WORK/gds
good gds-good $views gds $gds/top_good.gds --block $gds/block.gds --cell case_block --instances 2
try gds-empty-block "case_block at the top has 0 shapes of its own" \
  $views gds $gds/top_empty.gds --block $gds/block.gds --cell case_block --instances 2
try gds-placements "case_block is placed 2 times at the top, 8 expected" \
  $views gds $gds/top_good.gds --block $gds/block.gds --cell case_block --instances 8

# CROSSING REPORT
sessions=$WORK/sessions
good crossing-good $report $sessions/slow $sessions/fast --blocks u_port0 \
  --report $WORK/crossings.rpt --tsv $WORK/crossings.tsv
try crossing-missing-session "no session $sessions/fast_gone" \
  $report $sessions/slow $sessions/fast_gone --blocks u_port0 --report $WORK/crossings.rpt --tsv $WORK/crossings.tsv
try crossing-missing-section "no level_transfers.tsv" \
  $report $sessions/slow $sessions/fast_no_section --blocks u_port0 --report $WORK/crossings.rpt --tsv $WORK/crossings.tsv
try crossing-unparsed "unparsed line in crossings.tsv" \
  $report $sessions/slow $sessions/fast_unparsed --blocks u_port0 --report $WORK/crossings.rpt --tsv $WORK/crossings.tsv
try crossing-failed-session "ERROR timing: the timer ended" \
  $report $sessions/slow $sessions/fast_failed_log --blocks u_port0 --report $WORK/crossings.rpt --tsv $WORK/crossings.tsv
try crossing-unfinished "the session did not finish" \
  $report $sessions/slow $sessions/fast_unfinished --blocks u_port0 --report $WORK/crossings.rpt --tsv $WORK/crossings.tsv

# CONSTRAINTS
# The sign-off file gives the registers, the generator writes the file, and
# broken copies of it are read on the same netlist.
mkdir -p "$WORK/sdc"
sdc_session() {
  local dir=$1 sdc=$2 clocks=$3
  mkdir -p "$dir"
  TIMING_TOP=case_block TIMING_NETLISTS="$here/block.v" TIMING_LIBS="$TIMING_LIBS" TIMING_SDC="$sdc" \
  TIMING_CORNER=slow TIMING_REFERENCE_CLOCKS="$clocks" TIMING_OUT="$dir" \
    $TIMER "$root/checks/timing/constraints.tcl" > "$dir/session.log" 2>&1
}

sdc_session "$WORK/sdc/reference" "$here/block.sdc" CLK

# CONSTRAINTS GENERATOR
sed 's|^source /opt/signoff/sdc.tcl|source constraints/other.tcl|' "$here/block.sdc" > "$WORK/sdc/other_source.sdc"
sed 's|-max 400 \[get_ports q\]|-max $::env(BUDGET) [get_ports q]|' "$here/block.sdc" > "$WORK/sdc/outside_variable.sdc"
sed 's|!\$::writing_views|!$::ports_ready|' "$here/block.sdc" > "$WORK/sdc/unknown_condition.sdc"
try generator-other-source "sources a file other than the sign-off helper" \
  $generate "$WORK/sdc/other_source.sdc" --level case_block --sessions "$WORK/sdc/reference" --out "$WORK/sdc/out.sdc"
try generator-outside-variable "variable ::env is not set in this file" \
  $generate "$WORK/sdc/outside_variable.sdc" --level case_block --sessions "$WORK/sdc/reference" --out "$WORK/sdc/out.sdc"
try generator-unknown-condition "unknown condition" \
  $generate "$WORK/sdc/unknown_condition.sdc" --level case_block --sessions "$WORK/sdc/reference" --out "$WORK/sdc/out.sdc"

$generate "$here/block.sdc" --level case_block --sessions "$WORK/sdc/reference" --out "$WORK/sdc/block.sdc" > /dev/null
sed 's|\[get_ports q\]|[get_ports q_out]|' "$WORK/sdc/block.sdc" > "$WORK/sdc/unmatched.sdc"
{ cat "$WORK/sdc/block.sdc"; echo "set_clock_jitter -cycle 5 [get_clocks CLK]"; } > "$WORK/sdc/unknown_command.sdc"
grep -v 'set_output_delay' "$WORK/sdc/block.sdc" > "$WORK/sdc/unconstrained.sdc"
for name in block unmatched unknown_command unconstrained; do
  sdc_session "$WORK/sdc/$name" "$WORK/sdc/$name.sdc" ""
done
good sdc-good $views sdc "$WORK/sdc/block.sdc" --session "$WORK/sdc/block" --reference "$WORK/sdc/reference"
try sdc-unmatched "q_out" \
  $views sdc "$WORK/sdc/unmatched.sdc" --session "$WORK/sdc/unmatched" --reference "$WORK/sdc/reference"
try sdc-unknown-command "set_clock_jitter" \
  $views sdc "$WORK/sdc/unknown_command.sdc" --session "$WORK/sdc/unknown_command" --reference "$WORK/sdc/reference"
try sdc-unconstrained "unconstrained endpoint lines that the sign-off constraints do not have" \
  $views sdc "$WORK/sdc/unconstrained.sdc" --session "$WORK/sdc/unconstrained" --reference "$WORK/sdc/reference"

echo "hand-off checks: $passed cases passed, $failed missed"
[ "$failed" -eq 0 ]
