#!/bin/sh
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check="python3 $(dirname "$0")/../../../checks/ir_split.py"
echo '{"figures": {"ir_drop_pct": 0.3}}' > "$work/port.json"
echo '{"figures": {"ir_drop_pct": 1.5}}' > "$work/top.json"
echo '{"figures": {"ir_drop_pct": 2.1}}' > "$work/top_over.json"
echo '{"figures": {}}' > "$work/empty.json"

failed=0
expect() {
  wanted=$1
  shift
  if $check "$@" > "$work/out" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$wanted" ]; then
    echo "ok ($wanted): $(cat "$work/out")"
  else
    echo "WRONG (wanted $wanted): $(cat "$work/out")"
    failed=1
  fi
}
expect pass --port "$work/port.json" --top "$work/top.json"
expect fail --port "$work/port.json" --top "$work/top_over.json"
expect fail --port "$work/port.json" --top "$work/top.json" --limit 1.7
expect fail --port "$work/empty.json" --top "$work/top.json"
expect fail --port "$work/missing.json" --top "$work/top.json"
exit $failed
