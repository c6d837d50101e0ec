#!/bin/sh
# Builds and runs the port hold test with Verilator; exits non-zero unless it passes.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/port_rtl/hold}
mkdir -p "$build"
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module port_hold_tb -Mdir "$build" -o port_hold \
  rtl/common/fcsa_pkg.sv \
  rtl/port/fcsa_port_pkg.sv \
  rtl/port/fcsa_port_link_rx.sv \
  rtl/port/fcsa_port_link_ctrl.sv \
  rtl/port/fcsa_port_link_tx.sv \
  rtl/port/fcsa_port_rx_gearbox.sv \
  rtl/port/fcsa_port_tx_gearbox.sv \
  rtl/port/fcsa_port_checker.sv \
  rtl/port/fcsa_port_exchange.sv \
  rtl/port/fcsa_port_rx_fifo.sv \
  rtl/port/fcsa_port_responder.sv \
  rtl/port/fcsa_port_framer.sv \
  rtl/port/fcsa_port_tx_fifo.sv \
  rtl/port/fcsa_port_regs.sv \
  rtl/port/fcsa_port.sv \
  tests/unit/port_hold_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/port_hold" | tee "$build/run.log"
grep -q '^HOLD PASS$' "$build/run.log" && ! grep -q 'HOLD FAIL' "$build/run.log"
