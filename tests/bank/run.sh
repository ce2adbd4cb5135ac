#!/usr/bin/env bash
# Bank unit tests: lint, elaboration for synthesis and the testbench, at 16, 12 and 8 ways
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/bank_unit}
seed=${SEED:-1}
lookups=${LOOKUPS:-20000}
rtl="rtl/sf_bank.sv rtl/sf_bank_slice.sv rtl/sf_bank_reduce_channel.sv rtl/sf_bank_reduce.sv rtl/sf_bank_sweep.sv"
rtl="$rtl rtl/sf_sram_256x128.sv rtl/sf_clock_gate.sv"
models="tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v"
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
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

# The package with another WAYS, generated for the narrower banks
package_for() {
  local ways=$1
  local dir=$build/ways_$ways
  mkdir -p "$dir"
  if [ "$ways" = 16 ]; then
    echo rtl/sf_pkg.sv
    return
  fi
  sed "s/localparam int WAYS = 16;/localparam int WAYS = $ways;/" rtl/sf_pkg.sv > "$dir/sf_pkg.sv"
  grep -q "localparam int WAYS = $ways;" "$dir/sf_pkg.sv" || return 1
  echo "$dir/sf_pkg.sv"
}

# Constants of the shared package that the bank does not use, and the clock gate cell's own latch
cat > "$build/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*sf_pkg.sv"
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
VLT

for ways in 16 12 8; do
  dir=$build/ways_$ways
  if ! pkg=$(package_for "$ways"); then
    fail "package for $ways ways"
    continue
  fi

  if verilator --lint-only -Wall "$build/lint.vlt" "$pkg" $rtl $models --top-module sf_bank \
      > "$dir/lint.log" 2>&1; then
    pass "lint at $ways ways"
  else
    cat "$dir/lint.log"
    fail "lint at $ways ways"
  fi

  if yosys -q -l "$dir/elaborate.log" -p "read_liberty -lib $lib/fakeram_256x128.lib; \
      read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
      read_slang $pkg $rtl; hierarchy -top sf_bank" > /dev/null 2>&1; then
    pass "elaboration for synthesis at $ways ways"
  else
    tail -5 "$dir/elaborate.log"
    fail "elaboration for synthesis at $ways ways"
  fi

  if ! verilator --binary --timing --assert -Wno-fatal --x-initial unique --x-assign unique -j 2 \
      --top-module sf_bank_unit_tb -Mdir "$dir/obj" -o sf_bank_unit_tb \
      "$pkg" $rtl $models tests/bank/sf_bank_unit_tb.sv > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    fail "testbench build at $ways ways"
    continue
  fi

  "$dir/obj/sf_bank_unit_tb" +verilator+rand+reset+2 +verilator+seed+$seed +lookups=$lookups \
    > "$dir/run.log" 2>&1
  status=$?
  grep -E "^(sweep|checked|seen|FAIL|PASS)|Error" "$dir/run.log" | head -20
  if [ $status -eq 0 ] && grep -q "^PASS bank unit test" "$dir/run.log"; then
    pass "testbench at $ways ways"
  else
    fail "testbench at $ways ways"
  fi
done

# Broken inputs that the checks must catch, at 16 ways
expect_failure() {
  local name=$1
  local message=$2
  shift 2
  local log=$build/ways_16/$name.log
  timeout 300 "$build/ways_16/obj/sf_bank_unit_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    +lookups=2000 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$log"; then
    echo "  $(grep -m1 "$message" "$log")"
    pass "$name is caught"
  else
    tail -5 "$log"
    fail "$name is caught"
  fi
}

if [ -x "$build/ways_16/obj/sf_bank_unit_tb" ]; then
  expect_failure lookup_in_sweep "lookup before the sweep is done" +broken=early
  expect_failure lookup_after_one_cycle "lookup one cycle after the previous one" +broken=gap1
  expect_failure same_set_after_two_cycles "while its write is pending" +broken=gap2_same_set
  expect_failure lookup_after_three_cycles "macro read in a write cycle" +broken=gap3
  expect_failure bit_flip_behind_model "FAIL cycle" +flip
else
  fail "broken inputs, no testbench at 16 ways"
fi

# Survivors of the sign-off's mutation runs on the bank's RTL, made by hand in
# copies: the unit bench must fail on each.
mutant() {
  local name=$1
  local file=$2
  local from=$3
  local to=$4
  local dir=$build/mutant_$name
  mkdir -p "$dir/rtl"
  cp $rtl "$dir/rtl/"
  sed "s/$from/$to/" "rtl/$file" > "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    fail "mutant $name: the edit changed nothing"
    return
  fi
  local copies=""
  for source in $rtl; do
    copies="$copies $dir/rtl/$(basename "$source")"
  done
  if ! verilator --binary --timing --assert -Wno-fatal --x-initial unique --x-assign unique -j 2 \
      --top-module sf_bank_unit_tb -Mdir "$dir/obj" -o sf_bank_unit_tb \
      rtl/sf_pkg.sv $copies $models tests/bank/sf_bank_unit_tb.sv > "$dir/build.log" 2>&1; then
    tail -5 "$dir/build.log"
    fail "mutant $name: no build"
    return
  fi
  timeout 300 "$dir/obj/sf_bank_unit_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    +lookups=$lookups > "$dir/run.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -e "^FAIL" -e "%Error" "$dir/run.log"; then
    echo "  $(grep -m1 -e "^FAIL" -e "%Error" "$dir/run.log")"
    pass "mutant $name is caught"
  else
    tail -3 "$dir/run.log"
    fail "mutant $name is caught"
  fi
}

# A state or sharer error taken ahead of a tag error in another way
mutant row_ahead_of_tag sf_bank_reduce.sv \
  "assign pick_row = valid \&\& !any_tag_error \&\& any_row_error;" \
  "assign pick_row = valid \&\& any_row_error;"

# Bit 2 of a way's sharer count stuck at 0, which makes a way of four to seven sharers look like
# one of none to three
mutant count_bit2 sf_bank_slice.sv \
  "entry_key\[h\] = 6'(\$countones(entry\[h\]\[SHARERS_LSB +: CORES\]));" \
  "entry_key[h] = 6'(\$countones(entry[h][SHARERS_LSB +: CORES])) \& 6'b111011;"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
