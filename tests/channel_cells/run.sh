#!/usr/bin/env bash
# The channel placement check on the routed bank, and on two bad inputs that it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/tests/channel_cells
mkdir -p "$build"
def=build/sf_bank/routed.def
lefs=$(make --no-print-directory print-bank-lefs)
passed=0
failed=0

check() {
  local name=$1
  local expect=$2
  local input=$3
  local least=$4
  local message=$5
  LEFS="$lefs" DEF_IN=$input CHANNEL_SHARE_MIN=$least \
    openroad -exit -no_splash -threads 2 scripts/channel_cells.tcl > "$build/$name.log" 2>&1
  local status=$?
  if { [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "^channel_cells: PASS" "$build/$name.log"; } ||
     { [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q "$message" "$build/$name.log"; }; then
    echo "PASS $name ($expect)"
    passed=$((passed + 1))
  else
    tail -3 "$build/$name.log"
    echo "FAIL $name (expected $expect)"
    failed=$((failed + 1))
  fi
}

if [ ! -s "$def" ]; then
  echo "FAIL no routed bank at $def"
  exit 1
fi

check routed pass "$def" 90 ""
sed 's/u_reduce\.ch_/u_reduce.renamed_/g' "$def" > "$build/no_outputs.def"
check no_outputs fail "$build/no_outputs.def" 90 "kept outputs for 0 channels"
check unreachable_share fail "$def" 100.1 "FAIL first-level logic"

echo "channel cells: $passed passed, $failed failed"
[ $failed -eq 0 ]
