#!/bin/sh
# Builds the top-level testbench in Verilator, runs every run, then runs them again in
# the simulator named by $SIM when it is set. Exits 1 if any run fails.
#
#   tb/run.sh                 all runs
#   tb/run.sh workload rrdy   some runs
#   tb/run.sh exchanges       the second part of login alone (txcredit: of txpath)
#
# SIM is a command that takes "-F FILELIST --top TOP --seed N +ARG...", set by the
# tool settings of the project. BUILD_DIR defaults to build/tb.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
period=0.888889
runs=${*:-workload rrdy login class2 order quota minframes txpath rst_link rst_fab rst_sys linkreset modechange crcwrap}
mkdir -p "$build"
cd "$root" || exit 1

failed=0
total=0

check() {
  name=$1
  log=$2
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
    failed=1
  fi
}

# VERILATOR
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 0 \
  --top-module fcsa_tb -Mdir "$build/obj" -o fcsa_tb -F tb/files.f > "$build/verilate.log" 2>&1
if [ ! -x "$build/obj/fcsa_tb" ]; then
  echo "FAIL build: see $build/verilate.log"
  exit 1
fi
for run in $runs; do
  log=$build/verilator.$run.log
  start=$(date +%s.%N)
  "$build/obj/fcsa_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  check "verilator $run (${seconds} s)" "$log"
  grep "^FIGURE" "$log"
done
echo "verilator runs together: $total s"

# SIMULATOR
if [ -n "${SIM:-}" ]; then
  for run in $runs; do
    log=$build/sim.$run.log
    $SIM -F tb/files.f --top fcsa_tb --seed 1 "+test=$run" "+period_ns=$period" > "$log" 2>&1
    check "simulator $run" "$log"
  done
fi

exit $failed
