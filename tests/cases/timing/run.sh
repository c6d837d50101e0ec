#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
: "${TIMING_DIR:?}" "${PORT_SESSION:?}" "${PORT_NETLIST:?}" "${PORT_SPEF:?}" "${TIMING_LIBS:?}" "${TIMER:?}"
: "${TIMING_CLOCKS:?}" "${TIMING_TREE_CELLS:?}" "${SLVT_LIMIT:?}"
judge="python3 $root/checks/timing/judge.py"
rm -rf "$TIMING_DIR"
mkdir -p "$TIMING_DIR"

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

# The port alone in func at the slow corner, as the make file runs it.
session() {
  local dir=$1 netlist=$2 spef=$3
  mkdir -p "$dir"
  TIMING_TOP=fcsa_port TIMING_NETLISTS="$netlist" TIMING_SPEF="$spef" TIMING_BLOCK_SPEFS= \
  TIMING_SDC="$root/constraints/fcsa_port.func.sdc" TIMING_CLOCK_PORTS="clk_link clk_fab clk_sys" \
  TIMING_CORNER=slow TIMING_MODE=func TIMING_LIBS="$TIMING_LIBS" TIMING_CLOCK_TREE=1 \
  TIMING_MACROS=none TIMING_FUNCTIONAL_CLOCKS="$TIMING_CLOCKS" TIMING_TREE_CELLS="$TIMING_TREE_CELLS" \
  TIMING_OUT="$dir" FCSA_ROOT="$root" \
    $TIMER "$root/checks/timing/measure.tcl" > "$dir/session.log" 2>&1
}

# BROKEN INPUTS
session "$TIMING_DIR/no-spef" "$PORT_NETLIST" "$TIMING_DIR/no_such.spef"

# The SPEF stops after its first thousand nets.
awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' "$PORT_SPEF" > "$TIMING_DIR/partial.spef"
session "$TIMING_DIR/partial-spef" "$PORT_NETLIST" "$TIMING_DIR/partial.spef"

cp -r "$PORT_SESSION" "$TIMING_DIR/unfinished"
rm "$TIMING_DIR/unfinished/complete"

# The clock buffer in front of a register that takes CLK_FAB data in
# CLK_LINK is swapped for the weakest buffer, which delays that register's
# clock by some hundred ps.
python3 "$here/slow_leaf.py" "$PORT_NETLIST" '\u_link_ctrl.fab_toggle_seen$_DFF_P_' HB1xp67_ASAP7_75t_R \
  "$TIMING_DIR/slow_leaf.v" > /dev/null
session "$TIMING_DIR/slow-leaf" "$TIMING_DIR/slow_leaf.v" "$PORT_SPEF"

# A leaf buffer's output loses the latency of its input, as a generated
# clock does in a timer that starts it at its gate.
cp -r "$PORT_SESSION" "$TIMING_DIR/lost-latency"
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $1 == "node" && $2 ~ /clkbuf_leaf.*\/Y$/ { $5 = "0.000"; $6 = "0.000"; done = 1 } { print }' \
  "$PORT_SESSION/tree.tsv" > "$TIMING_DIR/lost-latency/tree.tsv"

sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' "$PORT_NETLIST" > "$TIMING_DIR/all_slvt.v"

# FLAT TIMING
try flat-slack-limit "flat timing: FAIL" \
  $judge flat "$PORT_SESSION" --limit 1000 --report "$TIMING_DIR/flat_limit.rpt"
try flat-missing-spef "missing $TIMING_DIR/no_such.spef" \
  $judge flat "$TIMING_DIR/no-spef" --report "$TIMING_DIR/flat_no_spef.rpt"
try flat-partial-spef "driven nets have no parasitics" \
  $judge flat "$TIMING_DIR/partial-spef" --report "$TIMING_DIR/flat_partial_spef.rpt"
try flat-unfinished "did not finish" \
  $judge flat "$TIMING_DIR/unfinished" --report "$TIMING_DIR/flat_unfinished.rpt"

# CROSSINGS
try crossing-slow-leaf "largest arrival difference" \
  $judge crossings "$TIMING_DIR/slow-leaf" --level fcsa_port --limit 100 --report "$TIMING_DIR/crossings_slow_leaf.rpt"
try crossing-limit "crossings: FAIL" \
  $judge crossings "$PORT_SESSION" --level fcsa_port --limit 20 --report "$TIMING_DIR/crossings_limit.rpt"

# SKEW AND INSERTION
try skew-slow-leaf "CLK_LINK skew" \
  $judge skew "$TIMING_DIR/slow-leaf" --level fcsa_port --report "$TIMING_DIR/skew_slow_leaf.rpt"
try skew-lost-latency "before its source pin" \
  $judge skew "$TIMING_DIR/lost-latency" --level fcsa_port --report "$TIMING_DIR/skew_lost_latency.rpt"
try insertion-limit "CLK_FAB insertion" \
  $judge skew "$PORT_SESSION" --level fcsa_port --insertion --insertion-link 100 --insertion-divided 100 \
  --report "$TIMING_DIR/insertion_limit.rpt"

# A transfer in one clock between the levels: a copy of the session in which
# one CLK_SYS register stands in a block and takes data from another CLK_SYS
# register, judged against a skew limit of 0 ps.
cp -r "$PORT_SESSION" "$TIMING_DIR/one-clock"
python3 - "$TIMING_DIR/one-clock" <<'SCRIPT'
import sys
from pathlib import Path
folder = Path(sys.argv[1])
lines = (folder / "tree.tsv").read_text().splitlines()
registers = [l.split("\t")[1] for l in lines if l.startswith("register\t") and "\tCLK_SYS\t" in l]
launch, capture = registers[0], registers[-1]
twin = [l for l in lines if l.split("\t")[1] == capture][0]
lines.append(twin.replace(f"\t{capture}\t", f"\tu_blk/{capture}\t", 1))
(folder / "tree.tsv").write_text("\n".join(lines) + "\n")
end = capture.rsplit("/", 1)[0] + "/D"
with open(folder / "launchers.tsv", "a") as rows:
    rows.write(f"u_blk/{end}\tu_blk/{capture}\tCLK_SYS\tCLK_SYS\t{launch}\n")
SCRIPT
try crossing-one-clock "CLK_SYS within the clock" \
  $judge crossings "$TIMING_DIR/one-clock" --level fcsa_port --blocks u_blk --limit 100 --hierarchy-skew 0 \
  --report "$TIMING_DIR/crossings_one_clock.rpt"

# FORWARDED CLOCKS
# The port has no forwarded clock. A copy of its session gets one on
# emu_clk, 300 ps after the CLK_SYS registers.
cp -r "$PORT_SESSION" "$TIMING_DIR/late-forward"
printf 'port\temu_clk\t-\tCLK_SYS_EMU\t750.000\t800.000\n' >> "$TIMING_DIR/late-forward/tree.tsv"
try forwarded-missing "no forwarded clock at output emu_clk" \
  $judge forwarded "$PORT_SESSION" --level fcsa_port --ports emu_clk --limit 30 --report "$TIMING_DIR/forwarded_missing.rpt"
try forwarded-late "forwarded clocks: FAIL" \
  $judge forwarded "$TIMING_DIR/late-forward" --level fcsa_port --ports emu_clk --limit 30 --report "$TIMING_DIR/forwarded_late.rpt"

# SLVT SHARE
try slvt-share "slvt: FAIL fcsa_port" \
  python3 "$root/checks/timing/slvt.py" --limit "$SLVT_LIMIT" --out "$TIMING_DIR/slvt" fcsa_port="$TIMING_DIR/all_slvt.v"
try slvt-missing "no netlist" \
  python3 "$root/checks/timing/slvt.py" --limit "$SLVT_LIMIT" --out "$TIMING_DIR/slvt_missing" fcsa_port="$TIMING_DIR/no_such.v"

echo "timing check cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
