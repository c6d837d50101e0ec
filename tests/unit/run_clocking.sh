#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/clocking}
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal \
  --x-initial unique --x-assign unique \
  --top-module clocking_tb -Mdir "$build" -o clocking_tb \
  "$root/rtl/common/fcsa_pkg.sv" \
  "$root/rtl/common/fcsa_sync.sv" \
  "$root/rtl/common/fcsa_reset_sync.sv" \
  "$root/rtl/common/fcsa_clock_gate.sv" \
  "$root/rtl/common/fcsa_clock_mux.sv" \
  "$root/rtl/common/fcsa_clock_tap.sv" \
  "$root/rtl/top/fcsa_clocking.sv" \
  "$root/rtl/top/fcsa_ahb_slave.sv" \
  "$root/rtl/top/fcsa_regs.sv" \
  "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/OR2x2_ASAP7_75t_R.sv" \
  "$root/tests/unit/BUFx4_ASAP7_75t_R.sv" \
  "$root/tests/unit/clocking_tb.sv" > "$build/verilate.log" 2>&1 || {
  cat "$build/verilate.log"
  exit 1
}

# Registers start at zero, then at random from three seeds.
"$build/clocking_tb" "$@"
for seed in 1 2 3; do
  "$build/clocking_tb" +verilator+rand+reset+2 +verilator+seed+$seed "$@"
done
