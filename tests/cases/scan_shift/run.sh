#!/usr/bin/env bash
set -u
: "${SCAN_SHIFT_CHECK:?}" "${NETLIST:?}" "${CHAINS:?}" "${WORK:?}"
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$WORK"

broken=$WORK/broken.v
python3 "$here/break_chains.py" "$NETLIST" "$CHAINS/chains.order" "$broken" || exit 1
output=$($SCAN_SHIFT_CHECK SCAN_PORT_NETLIST="$broken" SCAN_PORT_WORK="$WORK/check" 2>&1)
code=$?
echo "$output" > "$WORK/check.log"

passed=0
failed=0
expect() {
  local text=$1 wanted=$2
  if [ "$wanted" = yes ] && grep -qE -- "$text" <<< "$output"; then
    passed=$((passed + 1))
  elif [ "$wanted" = no ] && ! grep -qE -- "$text" <<< "$output"; then
    passed=$((passed + 1))
  else
    echo "MISS: '$text' should be there: $wanted"
    failed=$((failed + 1))
  fi
}

# The trace and the simulation must each name the three broken chains, and
# only those.
if [ "$code" -eq 0 ]; then
  echo "MISS: the check passed on $broken"
  failed=$((failed + 1))
fi
expect '^scan shift fcsa_port: .*: FAIL$' yes
for chain in 0 1 5; do
  expect "^chain +$chain: .*ERROR" yes
  expect "^SHIFT chain $chain: [0-9]+ mismatches" yes
done
for chain in 2 3 4 6 7 8 9 10 11; do
  expect "^chain +$chain: .*ERROR" no
  expect "^SHIFT chain $chain: " no
done
grep -E '^(scan shift|SHIFT chain|chain +[015]:)' <<< "$output" | sed 's/^/     /'
echo "scan shift cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
