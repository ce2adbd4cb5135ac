#!/usr/bin/env bash
# The bus plan must fail on a bus it can't find, a missing parasitics file and a cut report, and pass on the real layouts
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/bus_plan/tests
rm -rf "$work"
mkdir -p "$work"
threads=${FLOW_THREADS:-4}

make_files=(-f Makefile)
grep -q '^include scripts/bus_plan.mk' Makefile || make_files+=(-f scripts/bus_plan.mk)
run_make() {
  make --no-print-directory "${make_files[@]}" FLOW_THREADS="$threads" "$@"
}

failed=0

# $1 case name, $2 pattern that the failure must show, then the command
must_fail() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name passed"
    failed=1
  elif grep -q -- "$pattern" "$work/$name.log"; then
    echo "PASS $name caught: $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    echo "FAIL $name failed without '$pattern': $(grep -m1 'FAIL\|missing\|rror' "$work/$name.log")"
    failed=1
  fi
}

# Real layouts, into a table of its own
normal=$work/normal
if run_make BUS_DIR=$normal BUS_TABLE=$work/table.rst bus-plan > "$work/normal.log" 2>&1; then
  echo "PASS normal run: $(tail -1 "$work/normal.log")"
else
  echo "FAIL normal run:"
  grep 'FAIL\|missing\|bus_slack:\|bus_table:' "$work/normal.log" | sed 's/^/  /'
  exit 1
fi
if [ ! -s doc/bus_plan_slack.rst ]; then
  echo "NOTE doc/bus_plan_slack.rst is not written yet"
elif tail -n +2 "$work/table.rst" | cmp -s - <(tail -n +2 doc/bus_plan_slack.rst); then
  echo "NOTE doc/bus_plan_slack.rst matches the layouts"
else
  echo "NOTE doc/bus_plan_slack.rst differs from the layouts, make bus-plan rewrites it"
fi
spefs=(BUS_BANK_SPEF=$normal/sf_bank.spef BUS_TOP_SPEF=$normal/cunene_sf.spef)

# Completion registers renamed in a copy of the top's netlist, so that the bus's pattern matches nothing
sed 's/u_head\.u_recall\.cp_/u_head.u_recall.cq_/g' build/cunene_sf/final.v > "$work/renamed.v"
cmp -s build/cunene_sf/final.v "$work/renamed.v" && { echo "FAIL no register was renamed"; exit 1; }
must_fail renamed_bus "no register matches u_head.u_recall.cp_" \
  run_make BUS_DIR=$work/renamed BUS_TABLE=$work/renamed.rst BUS_TOP_NETLIST=$work/renamed.v "${spefs[@]}" bus-plan

# Top parasitics that were never written
must_fail missing_spef "absent.spef is missing" \
  run_make BUS_DIR=$work/missing BUS_TABLE=$work/missing.rst BUS_BANK_SPEF=$normal/sf_bank.spef \
  BUS_TOP_SPEF=$work/absent.spef bus-plan

# A slow report cut before its failure count, and one with a line the table can't read
head -n -3 $normal/bus_slow_func.txt > "$work/cut.txt"
table_args=(--wires $normal/wires_func.tsv $normal/wires_impl.tsv --top-def build/cunene_sf/final.def
            --bank-def build/sf_bank/final.def --source test)
must_fail cut_report "cut short" python3 scripts/bus_table.py --out "$work/cut.rst" "${table_args[@]}" \
  --reports "$work/cut.txt" $normal/bus_fast_func.txt $normal/bus_slow_impl.txt $normal/bus_fast_impl.txt
sed 's/^\(segment\tlookup\tu_bank3\t\)[0-9.]*/\1slack?/' $normal/bus_slow_func.txt > "$work/garbled.txt"
must_fail garbled_report "no slack for lookup u_bank3" python3 scripts/bus_table.py --out "$work/garbled.rst" \
  "${table_args[@]}" --reports "$work/garbled.txt" $normal/bus_fast_func.txt $normal/bus_slow_impl.txt \
  $normal/bus_fast_impl.txt
for table in cut renamed missing garbled; do
  [ -e "$work/$table.rst" ] && { echo "FAIL the $table case wrote a table"; failed=1; }
done

exit $failed
