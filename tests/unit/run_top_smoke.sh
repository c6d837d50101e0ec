#!/bin/sh
# Builds and runs the top smoke test in Verilator from the project's root.
set -e
cd "$(dirname "$0")/../.."
build=build/top_smoke
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$build" -o sim \
  rtl/common/fcsa_pkg.sv rtl/top/fcsa_top_pkg.sv rtl/port/fcsa_port_pkg.sv \
  rtl/common/fcsa_clock_gate.sv rtl/common/fcsa_clock_mux.sv rtl/common/fcsa_clock_tap.sv \
  rtl/common/fcsa_reset_sync.sv rtl/common/fcsa_sync.sv \
  rtl/common/fcsa_pool_bank.sv rtl/common/fcsa_link_ram.sv rtl/common/fcsa_context_ram.sv \
  $(ls rtl/port/*.sv | grep -v fcsa_port_pkg.sv) \
  $(ls rtl/top/*.sv | grep -v fcsa_top_pkg.sv) \
  tb/macros/*.sv tests/unit/*_ASAP7_75t_R.sv tests/unit/top_smoke_tb.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo "BENCH FAIL build"; exit 1; }
"$build/sim" | tee "$build/run.log"
tail -1 "$build/run.log" | grep -q "BENCH PASS" || grep -q "^BENCH PASS" "$build/run.log"
