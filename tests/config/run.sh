#!/usr/bin/env bash
# Builds and runs the configuration and AXI4-Lite unit bench; exits non-zero unless it passes
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/config_unit}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

sources=(
  "$rtl/sf_pkg.sv"
  "$rtl/sf_sync.sv"
  "$rtl/sf_clock_gate.sv"
  "$rtl/sf_clock_reset.sv"
  "$rtl/sf_axi_slave.sv"
  "$rtl/sf_config.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  "$root/tb/models/AND2x2_ASAP7_75t_R.v"
  "$root/tests/config/config_tb.sv"
)

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module config_tb --Mdir "$build/obj" -o config_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

seed=${SEED:-1}
if ! timeout 300 "$build/obj/config_tb" "+verilator+seed+$seed" > "$build/run.log" 2>&1; then
  tail -30 "$build/run.log"
  echo "config unit bench: FAIL"
  exit 1
fi
grep -E "passed, .* failed|^CONFIG UNIT" "$build/run.log"
grep -qx "CONFIG UNIT PASS" "$build/run.log" || { echo "config unit bench: no pass line"; exit 1; }
