#!/usr/bin/env bash
set -u
: "${EQUIVALENCE_CHECK:?}" "${NETLIST:?}" "${WORK:?}"
mkdir -p "$WORK"

passed=0
failed=0

# try NAME PYTHON-EXPRESSION EXPECTED
# The expression maps the netlist's text to a copy with one cell changed.
try() {
  local name=$1 change=$2 expected=$3
  local copy=$WORK/$name/synth.v
  local output code
  mkdir -p "$WORK/$name"
  python3 -c "import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], 'w').write($change)" \
    "$NETLIST" "$copy"
  if cmp -s "$NETLIST" "$copy"; then
    echo "MISS $name: the change did not apply to $NETLIST"
    failed=$((failed + 1))
    return
  fi
  output=$($EQUIVALENCE_CHECK TOP_EQ_NETLIST="$copy" TOP_EQ_DIR="$WORK/$name/equivalence" 2>&1)
  code=$?
  if [ "$code" -ne 0 ] && grep -qF -- "$expected" <<< "$output"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "MISS $name: exit $code, wanted a failure with '$expected'"
    grep '^equivalence' <<< "$output" | tail -5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# The two-input gate that drives ahb_hreadyout takes the opposite function
# (AND and OR, NAND and NOR trade places), which raises or lowers hreadyout
# against its register access. A gate of another kind leaves the netlist
# unchanged, and the case then fails as not applied.
try hreadyout-swap \
  're.sub(r"\b(AND2|OR2|NAND2|NOR2)x\w+?(_ASAP7_75t_\w+\s+\S+\s+\(\s*\.Y\(ahb_hreadyout\))", lambda m: {"AND2": "OR2x2", "OR2": "AND2x2", "NAND2": "NOR2x1", "NOR2": "NAND2x1"}[m.group(1)] + m.group(2), text, count=1)' \
  "differs from its RTL"

echo "equivalence cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
