#!/usr/bin/env bash
# Scan shift of the routed bank and of the top with its banks: a broken copy of each must fail first
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${SIM_GATE_CMD:?SIM_GATE_CMD is not set: run make scan-sim}"
: "${SIM_CELLS:?SIM_CELLS is not set: run make scan-sim}"
: "${SIM_BANK_NETLIST:?SIM_BANK_NETLIST is not set}"
: "${SIM_TOP_NETLIST:?SIM_TOP_NETLIST is not set}"
build=${SIMS_DIR:-build/sims}/scan
limit=${SIM_TIME_LIMIT:-900}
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

for file in "$SIM_CELLS" "$SIM_BANK_NETLIST" "$SIM_TOP_NETLIST" tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v; do
  if [ ! -f "$file" ]; then
    fail "$file is missing"
  fi
done
if [ $failed -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# $1 name, $2 bench, $3 chain package, then the netlists, the top one last
file_list() {
  local name=$1 bench=$2 package=$3
  shift 3
  {
    echo "$package"
    echo tests/scan/scan_shift.sv
    echo "tests/scan/$bench"
    echo "$SIM_CELLS"
    echo tb/models/fakeram_256x128.v
    echo tb/models/fakeregfile_64x64.v
    printf '%s\n' "$@"
  } > "$build/$name.f"
}

# Runs one simulation; true when it ran to its end and passed
simulate() {
  local name=$1
  timeout "$limit" $SIM_GATE_CMD "$build/$name.f" > "$build/$name.log" 2>&1
  local code=$?
  [ $code -eq 0 ] && grep -q '^SCAN PASS' "$build/$name.log" && ! grep -q 'SCAN FAIL' "$build/$name.log"
}

# Caught when the simulation ran and its own check failed, not when it crashed
caught() {
  grep -q 'SCAN FAIL' "$build/$1.log"
}

first_error() {
  grep -m 1 -o -e 'chain [0-9]*: cycle .*' -e 'chain [0-9]*: flushed .*' -e 'chain [0-9]*: the walking .*' \
    -e 'SCAN FAIL.*' "$build/$1.log" || tail -n 3 "$build/$1.log"
}

# $1 level, $2 module, $3 bench, $4 break mode, $5 netlist under test, then the block netlists
level() {
  local level=$1 top=$2 bench=$3 mode=$4 netlist=$5
  shift 5
  local blocks=("$@")
  local package=$build/${level}_chains.sv

  # Chains from the netlist
  if ! python3 tests/scan/chains.py trace --top "$top" --package "$package" \
       --report "$build/${level}_chains.txt" "$netlist" "${blocks[@]}" > "$build/${level}_trace.log" 2>&1; then
    fail "$level chains traced: $(grep -m 1 -e broken -e ends -e 'chains.py' "$build/${level}_trace.log")"
    return
  fi
  sed "s/^/  $level /" "$build/${level}_chains.txt"

  # Broken copy
  if ! python3 tests/scan/chains.py break --top "$top" --mode "$mode" --out "$build/${level}_broken.v" \
       --blocks "${blocks[@]}" -- "$netlist" > "$build/${level}_break.log" 2>&1; then
    fail "$level broken copy: $(tail -n 1 "$build/${level}_break.log")"
  else
    file_list "${level}_broken" "$bench" "$package" "${blocks[@]}" "$build/${level}_broken.v"
    if simulate "${level}_broken"; then
      fail "$level $(cat "$build/${level}_break.log") passed the shift check"
    elif caught "${level}_broken"; then
      pass "$level $(cat "$build/${level}_break.log") caught: $(first_error "${level}_broken")"
    else
      fail "$level broken copy did not run: $(tail -n 3 "$build/${level}_broken.log")"
    fi
  fi

  # Real netlist
  file_list "$level" "$bench" "$package" "${blocks[@]}" "$netlist"
  if simulate "$level"; then
    pass "$level $netlist: $(grep '^SCAN PASS' "$build/$level.log")"
  else
    fail "$level $netlist: $(first_error "$level")"
  fi
  grep '^chain [0-9]*: .* flops in the netlist' "$build/$level.log" | sed "s/^/  $level /"
}

level bank sf_bank bank_tb.sv cut "$SIM_BANK_NETLIST"
level top cunene_sf top_tb.sv swap "$SIM_TOP_NETLIST" "$SIM_BANK_NETLIST"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
