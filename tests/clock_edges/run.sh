#!/usr/bin/env bash
# Clock edges at the bank's macros and the head's register files, on the wrappers and broken copies
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/clock_edges}
seed=${SEED:-1}
lookups=${LOOKUPS:-4000}
cycles=${CYCLES:-20000}
models="tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v"
bank_rtl="rtl/sf_pkg.sv rtl/sf_clock_gate.sv rtl/sf_bank_reduce_channel.sv rtl/sf_bank_reduce.sv"
bank_rtl="$bank_rtl rtl/sf_bank_sweep.sv rtl/sf_bank_slice.sv rtl/sf_bank.sv"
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

# sed a file into the build folder, and fail unless every expression changed it
derive() {
  local source=$1
  local target=$2
  shift 2
  local expression
  cp "$source" "$target"
  for expression in "$@"; do
    sed "$expression" "$target" > "$target.new"
    if cmp -s "$target" "$target.new"; then
      echo "  $expression does not apply to $source"
      return 1
    fi
    mv "$target.new" "$target"
  done
}

# The reference bank, whose macros take clk itself. Its modules are renamed so that both banks
# elaborate in one testbench.
reference=$build/reference
mkdir -p "$reference"
if derive rtl/sf_sram_256x128.sv "$reference/sf_sram_256x128_ungated.sv" \
      's/^module sf_sram_256x128 (/module sf_sram_256x128_ungated (/' \
      's/\.clk *(macro_clk)/.clk     (clk)/' &&
   derive rtl/sf_bank_slice.sv "$reference/sf_bank_slice_ungated.sv" \
      's/^module sf_bank_slice$/module sf_bank_slice_ungated/' \
      's/^\( *\)sf_sram_256x128 u_sram/\1sf_sram_256x128_ungated u_sram/' &&
   derive rtl/sf_bank.sv "$reference/sf_bank_ungated.sv" \
      's/^module sf_bank$/module sf_bank_ungated/' \
      's/^\( *\)sf_bank_slice u_slice/\1sf_bank_slice_ungated u_slice/'; then
  reference_rtl="$reference/sf_sram_256x128_ungated.sv $reference/sf_bank_slice_ungated.sv"
  reference_rtl="$reference_rtl $reference/sf_bank_ungated.sv"
else
  fail "reference bank with ungated macro clocks"
  reference_rtl=""
fi

# Build and run one bench on one wrapper, leaving its log in the given folder
run_bench() {
  local bench=$1
  local dir=$2
  local wrapper=$3
  local sources
  local arguments
  rm -f "$dir/run.log"
  if [ "$bench" = bank ]; then
    [ -n "$reference_rtl" ] || return 1
    sources="$bank_rtl $wrapper $reference_rtl $models tests/clock_edges/bank_edges_tb.sv"
    arguments="+lookups=$lookups"
  else
    sources="rtl/sf_clock_gate.sv $wrapper $models tests/clock_edges/regfile_edges_tb.sv"
    arguments="+cycles=$cycles"
  fi
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -j 4 \
      --timescale 1ns/1ps \
      --top-module ${bench}_edges_tb --Mdir "$dir/obj" -o ${bench}_edges_tb $sources \
      > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "  no testbench built in $dir"
    return 1
  fi
  timeout 120 "$dir/obj/${bench}_edges_tb" +verilator+rand+reset+2 +verilator+seed+$seed $arguments \
    > "$dir/run.log" 2>&1
  local status=$?
  [ $status -eq 0 ] && grep -q "^PASS .* clock edges$" "$dir/run.log"
}

summary() {
  grep -E "^(sweep|shift|cycles|returns|errors|read data|FAIL)|Error|Assertion" "$1" | head -12 \
    | sed 's/^/  /'
}

# The wrappers as they are
mkdir -p "$build/bank" "$build/regfile"
run_bench bank "$build/bank" rtl/sf_sram_256x128.sv
status=$?
[ -f "$build/bank/run.log" ] && summary "$build/bank/run.log"
if [ $status -eq 0 ]; then
  pass "bank macro clocks follow their enables, returns match the ungated bank"
else
  fail "bank macro clocks follow their enables, returns match the ungated bank"
fi
run_bench regfile "$build/regfile" rtl/sf_regfile_64x64.sv
status=$?
[ -f "$build/regfile/run.log" ] && summary "$build/regfile/run.log"
if [ $status -eq 0 ]; then
  pass "register file clocks follow their enables, read data matches"
else
  fail "register file clocks follow their enables, read data matches"
fi

# Broken wrappers: the bench must fail, with the named message
expect_failure() {
  local bench=$1
  local name=$2
  local source=$3
  local message=$4
  shift 4
  local dir=$build/$name
  mkdir -p "$dir"
  if ! derive "$source" "$dir/$(basename "$source")" "$@"; then
    fail "$name is caught (no broken copy)"
    return
  fi
  if run_bench "$bench" "$dir" "$dir/$(basename "$source")"; then
    summary "$dir/run.log"
    fail "$name is caught (the bench passed)"
  elif [ -f "$dir/run.log" ] && grep -q "$message" "$dir/run.log"; then
    echo "  $(grep -m1 "$message" "$dir/run.log")"
    echo "  $(grep -m1 "^errors" "$dir/run.log")"
    pass "$name is caught"
  else
    fail "$name is caught (no \"$message\" in $dir/run.log)"
  fi
}

expect_failure bank macro_gate_open rtl/sf_sram_256x128.sv "clock edges in cycle .* read 0 write 0" \
  "s/\.enable *(enable)/.enable      (1'b1)/"
expect_failure bank macro_gate_on_read rtl/sf_sram_256x128.sv "returns differ" \
  "s/\.enable *(enable)/.enable      (read)/"
expect_failure bank macro_gate_without_scan_en rtl/sf_sram_256x128.sv "in shift cycle" \
  "s/\.test_enable *(test_enable)/.test_enable (1'b0)/"
expect_failure regfile read_gate_open rtl/sf_regfile_64x64.sv "read clock edges with read_enable 0" \
  "s/\.enable *(read_enable)/.enable      (1'b1)/"
expect_failure regfile write_gate_open rtl/sf_regfile_64x64.sv "write clock edges with write_enable 0" \
  "s/\.enable *(write_enable)/.enable      (1'b1)/"
expect_failure regfile write_gate_on_read rtl/sf_regfile_64x64.sv "read data .* expected" \
  "s/\.enable *(write_enable)/.enable      (read_enable)/"
expect_failure regfile gates_without_scan_en rtl/sf_regfile_64x64.sv "in shift" \
  "s/\.test_enable *(test_enable)/.test_enable (1'b0)/g"

echo "clock edges: $passed passed, $failed failed"
[ $failed -eq 0 ]
