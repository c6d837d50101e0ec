#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
dir=$(realpath -m "$EQ_DIR")
rm -rf "$dir"
mkdir -p "$dir/in"

boxes=()
for box in $EQ_BLACKBOXES; do boxes+=(--blackbox "$box"); done
libs=()
for lib in $EQ_LIBS; do libs+=(--lib "$lib"); done

removed=()
for port in $EQ_REMOVED_OUTPUTS; do removed+=(--remove-port "$port"); done

"$GATESYN" ref --top "$EQ_TOP" "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $EQ_SOURCES > "$dir/ref.log" 2>&1 \
  || { tail -20 "$dir/ref.log"; exit 1; }

cp -r "$(realpath "$EQ_STAGES")" "$dir/in/stages"

# Tap cells have no function and no ports. The removed outputs become plain
# wires of the netlist, since the stitched chains drive them and the RTL
# ties them low.
grep -v '^ *TAPCELL_ASAP7_75t_[A-Z]* ' "$EQ_NETLIST" > "$dir/in/net.v"
if [ -n "$EQ_REMOVED_OUTPUTS" ]; then
  python3 - "$dir/in/net.v" $EQ_REMOVED_OUTPUTS <<'PYTHON' || exit 1
import re, sys
path, ports = sys.argv[1], sys.argv[2:]
text = open(path).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"equivalence: {port} is not a port of the netlist")
    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", re.M)
    if not declaration.search(text):
        sys.exit(f"equivalence: {port} is not declared as an output")
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
open(path, "w").write(text)
PYTHON
fi

quote_list() { local out=""; for item in "$@"; do out="$out${out:+, }'$item'"; done; echo "[$out]"; }
quote_map() { local out=""; for item in "$@"; do out="$out${out:+, }${item%%=*}: ${item#*=}"; done; echo "{$out}"; }

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: $(quote_list $EQ_LIBS)"
  echo "mode: replace"
  # An x of the RTL (a case without a default arm, a read past the end of an
  # array) lets any value of the netlist pass where EQ_X_DONT_CARE is set.
  if [ -n "${EQ_X_DONT_CARE:-}" ]; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: $(quote_list $EQ_CLOCKS)"
  echo "constants: $(quote_map $EQ_CONSTANTS)"
  # Inputs held at their active level for EQ_RESET_CYCLES clock ticks before
  # the comparison starts, for a design whose registers start from a reset.
  if [ -n "${EQ_RESETS:-}" ]; then
    echo "reset: $(quote_map $EQ_RESETS)"
    echo "reset_cycles: ${EQ_RESET_CYCLES:-8}"
  fi
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $EQ_WALL_S"
  echo "threads: ${EQ_THREADS:-$NUM_CORES}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$dir/job.yaml"

cd "$dir"
status=0
"$EQCHECK" --config job.yaml || status=$?
case $status in
  0) echo "equivalence: $EQ_TOP proved equal to its RTL" ;;
  1) echo "equivalence: $EQ_TOP differs from its RTL (see $dir/report.json)"; exit 1 ;;
  2) echo "equivalence: no answer within the budget, which is no pass"; exit 1 ;;
  *) echo "equivalence: the check did not run (exit $status)"; exit 1 ;;
esac
