#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
: "${FLOORPLAN_CHECK:?}" "${PORT_LEFS:?}" "${SRAM_LEFS:?}"
top_lefs="$PORT_LEFS $SRAM_LEFS $here/fcsa_port_stub.lef"

passed=0
failed=0

try() {
  local name=$1 part=$2 def=$3 settings=$4 status=$5 expected=$6
  local level=port lefs=$PORT_LEFS output code
  if [[ $name == top-* ]]; then
    level=top
    lefs=$top_lefs
  fi
  output=$(FCSA_LEVEL=$level FCSA_PART=$part FCSA_DEF=$def FCSA_LEFS="$lefs" \
    FCSA_SETTINGS=$settings $FLOORPLAN_CHECK 2>&1)
  code=$?
  if [ "$code" -eq "$status" ] && grep -qF -- "$expected" <<< "$output"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $code, wanted $status and '$expected'"
    echo "$output" | grep -E 'PASS|FAIL|rror' | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# CASES
# name, part, layout, settings, exit status, a line the output must hold
try good-start      start  "$here/good_floorplan.def" "$here/port.settings"    0 "floorplan check: 3 passed, 0 failed"
try good-placed     placed "$here/good_placed.def"    "$here/port.settings"    0 "0 failed"
try low-start       start  "$here/low_start.def"      "$here/port.settings"    1 "FAIL utilization"
try pcs-south       placed "$here/pcs_south.def"      "$here/port.settings"    1 "FAIL pins: pcs_* on the north edge"
try plain-flop      placed "$here/plain_flop.def"     "$here/port.settings"    1 "FAIL scan: no plain flop"
try pin-on-m7       placed "$here/pin_on_m7.def"      "$here/port.settings"    1 "FAIL layers: no signal pin above M5"
try m7-setting      placed "$here/good_placed.def"    "$here/port_m7.settings" 1 "FAIL settings: signals route up to M7"
try no-m4-straps    placed "$here/no_m4_straps.def"   "$here/port.settings"    1 "FAIL layers: supply wires on M1 M2 M4 M5"
try missing-def     placed "$here/no_such.def"        "$here/port.settings"    1 "FAIL input"
try broken-def      placed "$here/broken.def"         "$here/port.settings"    1 "FAIL input"
try broken-settings placed "$here/good_placed.def"    "$here/broken.settings"  1 "FAIL input"

try top-good-start     start  "$here/top_good.def"            "$here/top.settings" 0 "floorplan check: 3 passed, 0 failed"
try top-good-placed    placed "$here/top_good.def"            "$here/top.settings" 0 " 0 failed"
try top-port5-r0       placed "$here/top_port5_r0.def"        "$here/top.settings" 1 "FAIL macros: ports 0-3 R0"
try top-wide-channel   placed "$here/top_wide_channel.def"    "$here/top.settings" 1 "FAIL macros: channels between port columns"
try top-keepout-cell   placed "$here/top_cell_in_keepout.def" "$here/top.settings" 1 "FAIL keep-out: nothing placed"
try top-emu-west       placed "$here/top_emu_west.def"        "$here/top.settings" 1 "FAIL pins: pcsN_*"
try top-m6-open        placed "$here/top_m6_open.def"         "$here/top.settings" 1 "FAIL keep-out: every routing layer"
try top-scan-west      placed "$here/top_scan_west.def"       "$here/top.settings" 1 "FAIL pins: pcsN_*"

echo "floorplan check cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
