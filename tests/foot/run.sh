#!/usr/bin/env bash
# Lint the foot, then build and run its unit testbench
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/foot_unit}
seed=${SEED:-1}
mkdir -p "$build"

# The foot uses only part of the package. LINT=0 skips lint, for patched copies of the RTL.
if [ "${LINT:-1}" != 0 ]; then
  printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*sf_pkg.sv"\n' > "$build/lint.vlt"
  verilator --lint-only -Wall "$build/lint.vlt" "$rtl/sf_pkg.sv" "$rtl"/sf_foot*.sv --top-module sf_foot
fi

verilator --binary --timing --assert -j 2 -Wno-fatal \
  --Mdir "$build/obj" -o sf_foot_unit_tb --top-module sf_foot_unit_tb \
  "$rtl/sf_pkg.sv" "$rtl"/sf_foot*.sv tests/foot/sf_foot_unit_tb.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

status=0
timeout 900 "$build/obj/sf_foot_unit_tb" +seed="$seed" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
if [ "$status" -ne 0 ]; then
  echo "simulation exited with status $status"
  exit 1
fi
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/sim.log" || { echo "no passing summary"; exit 1; }
