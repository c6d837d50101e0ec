#!/bin/sh
# verdict.sh LABEL LOG EXIT
label=$1
log=$2
code=$3

result=$(grep '^XPROP RESULT' "$log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$log"
  echo "xprop fcsa_top $label: the bench gave no result, simulator exit $code: FAIL"
  exit 1
fi
grep '^XPROP UNKNOWN' "$log"
watched=$(echo "$result" | sed -n 's/.*watched=\([0-9]*\).*/\1/p')
cycles=$(echo "$result" | sed -n 's/.*cycles=\([0-9]*\).*/\1/p')
unknown=$(echo "$result" | sed -n 's/.*unknown=\([0-9]*\).*/\1/p')

# The bench's own error on unknown outputs also makes the simulator exit 1,
# so a non-zero exit with no unknown output comes from the design's own
# assertions or from the simulator.
verdict=PASS
if [ "$unknown" != 0 ] || [ "$code" != 0 ]; then
  verdict=FAIL
fi
note=""
if [ "$unknown" = 0 ] && [ "$code" != 0 ]; then
  note=" (errors in $log)"
fi
echo "xprop fcsa_top $label: $watched groups of control pins over $cycles CLK_SYS cycles after the reset, $unknown unknown, simulator exit $code$note: $verdict"
[ "$verdict" = PASS ]
