#!/usr/bin/env bash
# The floorplan check must fail on a turned macro, a wrong layer limit and a reset stage far from its bank
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/floorplan_faults
mkdir -p "$build"
lefs=$(make -s --no-print-directory print-bank-lefs)
top_lefs=$(make -s --no-print-directory --eval 'print-top-lefs: ; @echo $(TOP_LEFS)' print-top-lefs)
def=build/sf_bank/placed.def
top_def=build/cunene_sf/placed.def
for input in "$def" "$top_def"; do
  [ -f "$input" ] || { echo "FAIL $input is missing"; exit 1; }
done

# One macro in R0 where MY is planned
sed '0,/ fakeram_256x128 + FIXED (\([^)]*\)) FN ;/s// fakeram_256x128 + FIXED (\1) N ;/' "$def" > "$build/turned.def"
cmp -s "$def" "$build/turned.def" && { echo "FAIL no macro was turned"; exit 1; }

# Bank 3's reset stage where the placer had put it in release 1.0, 129 um from its pin
sed '/^    - u_clock_reset\.bank_rst_n\\\[3\\\]/s/( [0-9]* [0-9]* )/( 228528 258390 )/' "$top_def" > "$build/reset_stage.def"
cmp -s "$top_def" "$build/reset_stage.def" && { echo "FAIL no reset stage was moved"; exit 1; }

failed=0
# $1 case, $2 level, $3 DEF, $4 layer limit, $5 line that the report must hold
check() {
  local name=$1 level=$2 def_in=$3 layer=$4 pattern=$5 lefs_in=$lefs
  [ "$level" = cunene_sf ] && lefs_in=$top_lefs
  if FP_LEVEL=$level FP_STAGE=placed FP_DEF=$def_in FP_LEFS="$lefs_in" FP_MAX_LAYER=$layer \
     FP_REPORT=$build/$name.txt openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl > "$build/$name.log" 2>&1; then
    echo "FAIL $name passed the floorplan check"
    failed=1
  elif grep -q -- "$pattern" "$build/$name.txt" 2>/dev/null; then
    echo "PASS $name caught: $(grep -m1 -- "$pattern" "$build/$name.txt")"
  else
    echo "FAIL $name failed without '$pattern': $(grep -m1 '^FAIL\|rror' "$build/$name.txt" "$build/$name.log")"
    failed=1
  fi
}

check turned_macro sf_bank "$build/turned.def" M6 "^FAIL .* orientation R0, planned MY"
check layer_limit sf_bank "$def" M7 "^FAIL top routing layer M7"
check reset_stage cunene_sf "$build/reset_stage.def" M7 "^FAIL reset stage of u_bank3"
exit $failed
