#!/usr/bin/env bash
# Reset from an all-X start on the RTL and on the top's netlists with the banks' netlists
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${SIM_CMD:?SIM_CMD is not set: run make reset-sim}"
: "${SIM_GATE_CMD:?SIM_GATE_CMD is not set: run make reset-sim}"
: "${SIM_CELLS:?SIM_CELLS is not set: run make reset-sim}"
: "${SIM_BANK_NETLIST:?SIM_BANK_NETLIST is not set}"
: "${SIM_TOP_SYNTH:?SIM_TOP_SYNTH is not set}"
: "${SIM_TOP_NETLIST:?SIM_TOP_NETLIST is not set}"
build=${SIMS_DIR:-build/sims}/reset
limit=${SIM_TIME_LIMIT:-600}
passed=0
failed=0

mkdir -p "$build"

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

for file in "$SIM_CELLS" "$SIM_BANK_NETLIST" "$SIM_TOP_SYNTH" "$SIM_TOP_NETLIST" designs/cunene_sf.json; do
  if [ ! -f "$file" ]; then
    fail "$file is missing"
  fi
done
if [ $failed -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# File lists
python3 -c 'import json; print("\n".join(json.load(open("designs/cunene_sf.json"))["files"]))' > "$build/rtl.f"
ls tb/models/*.v >> "$build/rtl.f"
echo tests/reset/reset_tb.sv >> "$build/rtl.f"

gate_list() {
  printf '%s\n' "$SIM_CELLS" tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v \
    "$SIM_BANK_NETLIST" "$2" tests/reset/reset_tb.sv > "$build/$1.f"
}
gate_list synth "$SIM_TOP_SYNTH"
gate_list layout "$SIM_TOP_NETLIST"

# $1 run name, $2 file list, $3 rtl or gate, then plusargs
simulate() {
  local name=$1 list=$2 kind=$3
  shift 3
  local command=$SIM_CMD
  [ "$kind" = gate ] && command=$SIM_GATE_CMD
  timeout "$limit" $command "$build/$list.f" "$@" > "$build/$name.log" 2>&1
  local code=$?
  [ $code -eq 0 ] && grep -q '^RESET PASS' "$build/$name.log" && ! grep -q 'RESET FAIL' "$build/$name.log"
}

first_error() {
  grep -m 1 -o -e '[a-z_]* is [xz01] after clk edge [0-9]*' -e 'RESET FAIL.*' "$build/$1.log" || tail -n 3 "$build/$1.log"
}

# A run that must pass
run() {
  local name=$1 list=$2 kind=$3
  shift 3
  if simulate "$name" "$list" "$kind" "$@"; then
    pass "$name: $(grep '^RESET PASS' "$build/$name.log")"
  else
    fail "$name: $(first_error "$name")"
  fi
}

# A run that must fail on the reset check itself
must_fail() {
  local name=$1 list=$2 kind=$3
  shift 3
  if simulate "$name" "$list" "$kind" "$@"; then
    fail "$name passed the reset check"
  elif grep -q 'RESET FAIL' "$build/$name.log"; then
    pass "$name caught: $(first_error "$name")"
  else
    fail "$name did not run: $(tail -n 3 "$build/$name.log")"
  fi
}

# RTL
must_fail rtl_reset_unknown rtl rtl +reset_pin=x
run rtl_func rtl rtl +mode=func
run rtl_capture rtl rtl +mode=capture

# Synthesized top
run synth_func synth gate +mode=func
run synth_capture synth gate +mode=capture

# Layout netlist of the top, with one control flop that never takes its reset
if python3 tests/reset/lose_reset.py --port rsp_valid --out "$build/layout_lost.v" "$SIM_TOP_NETLIST" \
     > "$build/layout_lost_edit.log" 2>&1; then
  gate_list layout_lost "$build/layout_lost.v"
  sed 's/^lose_reset.py: /  /' "$build/layout_lost_edit.log"
  must_fail layout_lost_reset layout_lost gate +mode=func
else
  fail "layout copy without a reset: $(tail -n 1 "$build/layout_lost_edit.log")"
fi
run layout_func layout gate +mode=func
run layout_capture layout gate +mode=capture

echo "top netlist: $SIM_TOP_NETLIST"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
