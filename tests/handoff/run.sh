#!/usr/bin/env bash
# The hand-off check must fail on broken copies of the views, each for its own
# reason, and pass on an unbroken copy. Run make handoff first.
set -uo pipefail
cd "$(dirname "$0")/../.."

views=build/handoff
scratch=build/handoff_test
threads=${FLOW_THREADS:-4}
jobs=${HANDOFF_TEST_JOBS:-1}

make_files=(-f Makefile)
grep -q '^include scripts/handoff.mk' Makefile || make_files+=(-f scripts/handoff.mk)

for view in sf_bank/sf_bank.lef sf_bank/sf_bank_func.sdc sf_bank/sf_bank_fast.spef sf_bank/sf_bank_typical.lib \
            cunene_sf/cunene_sf.lef cunene_sf/cunene_sf_fast.lib; do
  [ -s $views/$view ] || { echo "FAIL $views/$view is missing: run make handoff first"; exit 1; }
done
before=$(cat $views/sf_bank/* $views/cunene_sf/* | sha256sum)
rm -rf $scratch
mkdir -p $scratch

# $1 case: a fresh copy of both levels' views in $scratch/$1/views
copy_views() {
  mkdir -p $scratch/$1/views
  cp -r $views/sf_bank $views/cunene_sf $scratch/$1/views/
}

# $1 case, then make's arguments: the check on that case's copy
run_check() {
  local name=$1
  shift
  make --no-print-directory "${make_files[@]}" -j"$jobs" FLOW_THREADS="$threads" \
    HANDOFF_CHECK_IN=$scratch/$name/views HANDOFF_CHECK_OUT=$scratch/$name/check "$@" check-handoff \
    > $scratch/$name/check.log 2>&1
}

failed=0

# $1 case, $2 pattern that the failure must show, then make's arguments
must_fail() {
  local name=$1 pattern=$2
  shift 2
  if run_check $name "$@"; then
    echo "FAIL $name passed the check"
    failed=1
  elif grep -q -- "$pattern" $scratch/$name/check.log; then
    echo "PASS $name caught: $(grep -m1 -- "$pattern" $scratch/$name/check.log | cut -c1-160)"
  else
    echo "FAIL $name failed without '$pattern': $(grep -m1 '^FAIL' $scratch/$name/check.log | cut -c1-160)"
    failed=1
  fi
  # The broken copy is not kept, its reports are
  [ -n "${HANDOFF_TEST_KEEP:-}" ] || rm -rf $scratch/$name/views
}

# Each break writes a new file in place of the copied one

# A missing view: the top's LEF abstract
copy_views missing_lef
rm $scratch/missing_lef/views/cunene_sf/cunene_sf.lef
must_fail missing_lef "^FAIL cunene_sf slow func: missing view .*cunene_sf.lef" HANDOFF_CHECK_LEVELS=cunene_sf

# An SDC that still sources the sign-off installation's helper: the project's
# own constraints in place of the bank's shift SDC
copy_views sdc_helper
cp constraints/sf_bank.sdc $scratch/sdc_helper/views/sf_bank/sf_bank_shift.sdc
grep -q '^source /opt/' $scratch/sdc_helper/views/sf_bank/sf_bank_shift.sdc || { echo "FAIL constraints/sf_bank.sdc sources nothing under /opt"; exit 1; }
must_fail sdc_helper "^FAIL sf_bank slow shift: SDC does not stand alone" HANDOFF_CHECK_LEVELS=sf_bank

# A truncated SPEF: the bank's fast corner cut at half its size
copy_views short_spef
spef=$scratch/short_spef/views/sf_bank/sf_bank_fast.spef
head -c $(( $(stat -c %s $spef) / 2 )) $spef > $spef.new && mv $spef.new $spef
must_fail short_spef "^FAIL sf_bank fast func: .*sf_bank_fast.spef" HANDOFF_CHECK_LEVELS=sf_bank

# Unconstrained endpoints: the bank's functional SDC without its output delays
copy_views no_output_delays
sdc=$scratch/no_output_delays/views/sf_bank/sf_bank_func.sdc
grep -v '^set_output_delay' $sdc > $sdc.new && mv $sdc.new $sdc
grep -q '^set_output_delay' $sdc && { echo "FAIL no output delay was removed"; exit 1; }
must_fail no_output_delays "^FAIL sf_bank slow func: [0-9]* unconstrained endpoints" HANDOFF_CHECK_LEVELS=sf_bank

# A Liberty that lacks a pin of the level: init_done renamed in the typical view
copy_views lib_pin
lib=$scratch/lib_pin/views/sf_bank/sf_bank_typical.lib
sed 's/pin("init_done")/pin("init_done_x")/' $lib > $lib.new && mv $lib.new $lib
grep -q 'pin("init_done_x")' $lib || { echo "FAIL no Liberty pin was renamed"; exit 1; }
# OpenROAD's own comparison with the abstract finds it as the Liberty is read
must_fail lib_pin "^FAIL sf_bank typical func: .*sf_bank_typical.lib.* init_done" HANDOFF_CHECK_LEVELS=sf_bank

# The unbroken copy passes at both levels
copy_views unbroken
if run_check unbroken; then
  echo "PASS unbroken: $(tail -1 $scratch/unbroken/check.log)"
else
  echo "FAIL unbroken copy failed the check:"
  grep '^FAIL' $scratch/unbroken/check.log | sed 's/^/  /'
  failed=1
fi
[ -n "${HANDOFF_TEST_KEEP:-}" ] || rm -rf $scratch/unbroken/views

# The views themselves were only read
if [ "$(cat $views/sf_bank/* $views/cunene_sf/* | sha256sum)" != "$before" ]; then
  echo "FAIL the views in $views changed during the test"
  failed=1
fi
exit $failed
