#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
: "${PLACE_CHECK:?}" "${SDC:?}" "${WORK:?}"
level=$1
mkdir -p "$WORK"

passed=0
failed=0

try() {
  local name=$1 sdc=$2 edit=$3 expected=$4
  local output code
  output=$(eval "$PLACE_CHECK SDC_FILE=$sdc FCSA_CHECK_EDIT=$edit FCSA_REPORT_DIR=$WORK/$name" 2>&1)
  code=$?
  if [ "$code" -ne 0 ] && grep -qF -- "$expected" <<< "$output"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $code, wanted a failure with '$expected'"
    grep -E 'FAIL|rror|passed' <<< "$output" | tail -5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

if [ "$level" = port ]; then
  { cat "$SDC"; echo 'set_false_path -to [get_ports no_such_port]'; } > "$WORK/unmatched.sdc"
  { cat "$SDC"; echo 'unset_output_delay -clock CLK_FAB [get_ports rxq_data*]'; } > "$WORK/no_output_delay.sdc"
  try unmatched-name     "$WORK/unmatched.sdc"       ""                       "constraint matches nothing: get_ports no_such_port"
  try unconstrained      "$WORK/no_output_delay.sdc" ""                       "unconstrained endpoints"
  try open-supply        "$SDC"                      "$here/open_supply.tcl"  "supply pins are on no net"
  try chain-two-clocks   "$SDC"                      "$here/chain_two_clocks.tcl" "scan chain 0 holds flops of the clocks"
  try chain-too-long     "$SDC"                      "$here/chain_too_long.tcl" "flops, limit 1000"
  try flat-scan-enable   "$SDC"                      "$here/flat_scan_enable.tcl" "a net of the scan_en tree drives"
else
  try macro-overlap      "$SDC"                      "$here/macro_overlap.tcl" "overlap"
  try chain-two-clocks   "$SDC"                      "$here/chain_two_clocks.tcl" "scan chain 112 holds flops of the clocks"
fi

echo "place check cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
