#!/usr/bin/env bash
set -u
: "${XPROP_CHECK:?}" "${WORK:?}"
mkdir -p "$WORK"

passed=0
failed=0

# try NAME ORIGINAL SED-SCRIPT EXPECTED
try() {
  local name=$1 original=$2 script=$3 expected=$4
  local copy=$WORK/$name/$(basename "$original")
  local output code
  mkdir -p "$WORK/$name"
  sed "$script" "$original" > "$copy"
  if cmp -s "$original" "$copy"; then
    echo "MISS $name: the change did not apply to $original"
    failed=$((failed + 1))
    return
  fi
  output=$($XPROP_CHECK XPROP_ORIGINAL="$original" XPROP_COPY="$copy" XPROP_WORK="$WORK/$name" 2>&1)
  code=$?
  if [ "$code" -ne 0 ] && grep -qF -- "$expected" <<< "$output"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $code, wanted a failure with '$expected'"
    grep -E '^xprop|UNKNOWN' <<< "$output" | tail -5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# Each register below loses the assignment in its reset branch.
try clock-phase rtl/common/fcsa_clock_tap.sv \
  '/if (realign) begin/,/end else/{/phase <= 2.d1;/d}' "XPROP UNKNOWN emu_clk"

# Known misses, kept so that they show: the RTL's else branch settles hresp
# while its reset is still unknown, and LINK_CTRL.enable at 0 sends the link
# state to OFFLINE without the state's own reset.
try ahb-hresp rtl/top/fcsa_ahb_slave.sv \
  '/if (reset) begin/,/end else begin/{/hresp <= 1.b0;/d}' "XPROP UNKNOWN ahb_hresp"
try link-state rtl/port/fcsa_port_link_ctrl.sv \
  '/if (rst_link) begin/,/end else/{/state <= LINK_OFFLINE;/d}' "XPROP UNKNOWN pcs0_tx_data"

echo "xprop cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
