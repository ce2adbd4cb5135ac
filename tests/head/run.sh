#!/usr/bin/env bash
# Builds and runs the head unit bench; exits non-zero unless the bench passes
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/head_unit"
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

sources=(
  "$rtl/sf_pkg.sv"
  "$rtl/sf_clock_gate.sv"
  "$rtl/sf_regfile_64x64.sv"
  "$rtl/sf_head_queue.sv"
  "$rtl/sf_head_snoop.sv"
  "$rtl/sf_head_recall.sv"
  "$rtl/sf_head.sv"
  "$root/tb/models/fakeregfile_64x64.v"
  "$root/tb/models/ICGx1_ASAP7_75t_R.v"
  "$root/tests/head/head_tb.sv"
)

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module head_tb --Mdir "$build/obj" -o head_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

seed=${SEED:-1}
if ! timeout 300 "$build/obj/head_tb" "+verilator+seed+$seed" > "$build/run.log" 2>&1; then
  tail -30 "$build/run.log"
  echo "head unit bench: FAIL"
  exit 1
fi
grep -E "passed, .* failed|^HEAD UNIT" "$build/run.log"
grep -qx "HEAD UNIT PASS" "$build/run.log" || { echo "head unit bench: no pass line"; exit 1; }
