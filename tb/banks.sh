#!/bin/sh
set -u

if [ $# -lt 2 ]; then
  echo "usage: tb/banks.sh BANKS RUN... [+PLUSARG...]" >&2
  exit 1
fi
banks=$1
shift
runs=""
plusargs=""
for word in "$@"; do
  case $word in
    +*) plusargs="$plusargs $word" ;;
    *) runs="$runs $word" ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/banks}/$banks
mkdir -p "$build" && build=$(cd "$build" && pwd) || exit 1
period=0.888889
failed=0

# COPY OF THE SOURCES
rm -rf "$build/src"
mkdir -p "$build/src/tests"
cp -r "$root/rtl" "$root/tb" "$build/src/" || exit 1
cp -r "$root/tests/unit" "$build/src/tests/" || exit 1
package=$build/src/rtl/common/fcsa_pkg.sv
sed -i "s/\(localparam int NUM_BANKS = \)[0-9]*;/\1$banks;/" "$package"
if ! grep -q "localparam int NUM_BANKS = $banks;" "$package"; then
  echo "FAIL build: NUM_BANKS not set in $package"
  exit 1
fi

# VERILATOR
rm -rf "$build/obj"
cd "$build/src" || exit 1
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 ${VERILATOR_FLAGS:-} \
  --top-module fcsa_tb -Mdir "$build/obj" -o fcsa_tb -F tb/files.f > "$build/verilate.log" 2>&1
if [ ! -x "$build/obj/fcsa_tb" ]; then
  echo "FAIL build at $banks banks: see $build/verilate.log"
  exit 1
fi

for run in $runs; do
  log=$build/verilator.$run.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/fcsa_tb" "+test=$run" "+period_ns=$period" $plusargs > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS verilator $run at $banks banks (${seconds} s)"
  else
    echo "FAIL verilator $run at $banks banks (${seconds} s): $(grep -m 1 'BENCH FAIL\|%Error' "$log" || tail -n 1 "$log")"
    failed=1
  fi
done

exit $failed
