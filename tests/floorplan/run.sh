#!/usr/bin/env bash
# The floorplan check must fail on a bank whose macro is turned and on a wrong layer limit
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/floorplan_faults
mkdir -p "$build"
lefs=$(make -s --no-print-directory print-bank-lefs)
def=build/sf_bank/placed.def
[ -f "$def" ] || { echo "FAIL $def is missing"; exit 1; }

# One macro in R0 where MY is planned
sed '0,/ fakeram_256x128 + FIXED (\([^)]*\)) FN ;/s// fakeram_256x128 + FIXED (\1) N ;/' "$def" > "$build/turned.def"
cmp -s "$def" "$build/turned.def" && { echo "FAIL no macro was turned"; exit 1; }

failed=0
check() {
  local name=$1 def_in=$2 layer=$3
  if FP_LEVEL=sf_bank FP_STAGE=placed FP_DEF=$def_in FP_LEFS="$lefs" FP_MAX_LAYER=$layer \
     FP_REPORT=$build/$name.txt openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl > "$build/$name.log" 2>&1; then
    echo "FAIL $name passed the floorplan check"
    failed=1
  else
    echo "PASS $name caught: $(grep -m1 '^FAIL' "$build/$name.txt")"
  fi
}

check turned_macro "$build/turned.def" M6
check layer_limit "$def" M7
exit $failed
