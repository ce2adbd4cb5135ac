#!/usr/bin/env bash
# The bus plan must fail on a bus it can't find, a missing parasitics file, a cut report, a bad plan file, a trunk or corridor off the floorplan, planned repeaters that the repeater table doesn't match, a long-run list that is missing, cut or empty, a pin table that is missing, cut or lacks a driver, and a stage list that gives a net a shorter reach than its measured stage; it must mark the traced nets that the stage list misses, the flow's stage check must stop on the database before the ECO's length step, and the target must pass on the real layouts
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
if run_make BUS_DIR=$normal BUS_TABLE=$work/table.rst BUS_PLAN_TABLE=$work/plan_table.rst bus-plan \
  > "$work/normal.log" 2>&1; then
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
if [ -s doc/bus_plan_table.rst ] && tail -n +2 "$work/plan_table.rst" | cmp -s - <(tail -n +2 doc/bus_plan_table.rst); then
  echo "NOTE doc/bus_plan_table.rst matches the layouts and the plan"
else
  echo "NOTE doc/bus_plan_table.rst is missing or differs, make bus-plan rewrites it"
fi
spefs=(BUS_BANK_SPEF=$normal/sf_bank.spef BUS_TOP_SPEF=$normal/cunene_sf.spef)

# Completion registers renamed in a copy of the top's netlist, so that the bus's pattern matches nothing
sed 's/u_head\.u_recall\.cp_/u_head.u_recall.cq_/g' build/cunene_sf/final.v > "$work/renamed.v"
cmp -s build/cunene_sf/final.v "$work/renamed.v" && { echo "FAIL no register was renamed"; exit 1; }
must_fail renamed_bus "no register matches u_head.u_recall.cp_" \
  run_make BUS_DIR=$work/renamed BUS_TABLE=$work/renamed.rst BUS_PLAN_TABLE=$work/renamed_plan.rst \
  BUS_TOP_NETLIST=$work/renamed.v "${spefs[@]}" bus-plan

# Top parasitics that were never written
must_fail missing_spef "absent.spef is missing" \
  run_make BUS_DIR=$work/missing BUS_TABLE=$work/missing.rst BUS_BANK_SPEF=$normal/sf_bank.spef \
  BUS_TOP_SPEF=$work/absent.spef BUS_PLAN_TABLE=$work/missing_plan.rst bus-plan

# No plan file
must_fail no_plan "absent.json is missing" \
  run_make BUS_DIR=$work/no_plan BUS_TABLE=$work/no_plan.rst BUS_PLAN_TABLE=$work/no_plan_plan.rst \
  BUS_PLAN=$work/absent.json "${spefs[@]}" bus-plan

# A slow report cut before its failure count, and one with a line the table can't read
head -n -3 $normal/bus_slow_func.txt > "$work/cut.txt"
table_args=(--wires $normal/wires_func.tsv $normal/wires_impl.tsv --top-def build/cunene_sf/final.def
            --bank-def build/sf_bank/final.def --source test --layer-share 90
            --repeaters build/cunene_sf/repeaters.tsv --long-nets $normal/long_nets.tsv
            --top-pins $normal/pins_top.tsv --bank-pins $normal/pins_bank.tsv --stage-nets $normal/stage_nets.tsv)
plan=flow/cunene_sf/bus_plan.json
reports=($normal/bus_slow_func.txt $normal/bus_fast_func.txt $normal/bus_slow_impl.txt $normal/bus_fast_impl.txt)
must_fail cut_report "cut short" python3 scripts/bus_table.py --out "$work/cut.rst" "${table_args[@]}" \
  --plan $plan --plan-out "$work/cut_plan.rst" \
  --reports "$work/cut.txt" $normal/bus_fast_func.txt $normal/bus_slow_impl.txt $normal/bus_fast_impl.txt
sed 's/^\(segment\tlookup\tu_bank3\t\)[0-9.]*/\1slack?/' $normal/bus_slow_func.txt > "$work/garbled.txt"
must_fail garbled_report "no slack for lookup u_bank3" python3 scripts/bus_table.py --out "$work/garbled.rst" \
  "${table_args[@]}" --plan $plan --plan-out "$work/garbled_plan.rst" \
  --reports "$work/garbled.txt" $normal/bus_fast_func.txt $normal/bus_slow_impl.txt $normal/bus_fast_impl.txt

# Plan files that the table must refuse: a bus that was never measured, a
# bus without its spacing, a trunk and a corridor with no place, JSON cut in
# the middle, and a path that isn't there
python3 - "$plan" "$work" <<'END'
import copy, json, sys
plan = json.load(open(sys.argv[1]))
extra = dict(plan, buses=plan["buses"] + [dict(plan["buses"][0], name="refill")])
json.dump(extra, open(f"{sys.argv[2]}/unmeasured.json", "w"), indent=2)
unplaced = copy.deepcopy(plan)
del unplaced["trunks"]["channel"]["along"]
json.dump(unplaced, open(f"{sys.argv[2]}/unplaced_trunk.json", "w"), indent=2)
unplaced = copy.deepcopy(plan)
del unplaced["corridors"][0]["along"]
json.dump(unplaced, open(f"{sys.argv[2]}/unplaced_corridor.json", "w"), indent=2)
del plan["buses"][0]["spacing_um"]
json.dump(plan, open(f"{sys.argv[2]}/no_spacing.json", "w"), indent=2)
END
head -c 400 $plan > "$work/cut.json"
must_fail cut_plan_make "not valid JSON" \
  run_make BUS_DIR=$work/cut_plan_make BUS_TABLE=$work/cut_plan_make.rst BUS_PLAN_TABLE=$work/cut_plan_make_plan.rst \
  BUS_PLAN=$work/cut.json "${spefs[@]}" bus-plan
if [ -e $work/cut_plan_make/bus_slow_func.log ]; then
  echo "FAIL the cut plan file was read only after the timing sessions"
  failed=1
fi
for bad in "unmeasured:refill is planned but no segment of it was measured" "no_spacing:lookup has no spacing_um" \
           "unplaced_trunk:channel trunk runs along no feature" "unplaced_corridor:spine corridor runs along no feature" \
           "cut:not valid JSON" "absent:absent.json: No such file"; do
  name=${bad%%:*}
  must_fail "${name}_plan" "${bad#*:}" python3 scripts/bus_table.py --out "$work/${name}_plan_slack.rst" \
    "${table_args[@]}" --plan "$work/$name.json" --plan-out "$work/${name}_plan_table.rst" --reports "${reports[@]}"
done

# Trunks and corridors that the top's floorplan can't hold. The channel trunk
# and corridor of release 1.2 are pinned 15 um above the die of the database
# in use, and the spine corridor is pinned over the whole die.
python3 - "$plan" "$work" build/cunene_sf/final.def <<'END'
import copy, json, re, sys
plan = json.load(open(sys.argv[1]))
text = open(sys.argv[3]).read(100000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) / units for value in
                  re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
pinned = copy.deepcopy(plan)
shift = y1 + 15.0 - 428.4
pinned["trunks"]["channel"]["at_um"] = y1 + 15.0
channel = next(corridor for corridor in pinned["corridors"] if corridor["name"] == "channel")
channel["box_um"] = [250.02, 421.44 + shift, 444.0, 433.35 + shift]
json.dump(pinned, open(f"{sys.argv[2]}/off_die.json", "w"), indent=2)
over = copy.deepcopy(plan)
spine = next(corridor for corridor in over["corridors"] if corridor["name"] == "spine")
spine["box_um"] = [x0, y0, x1, y1]
json.dump(over, open(f"{sys.argv[2]}/over_banks.json", "w"), indent=2)
END
must_fail off_die "channel trunk at y [0-9.]* lies outside the die" \
  run_make BUS_DIR=$work/off_die BUS_TABLE=$work/off_die.rst BUS_PLAN_TABLE=$work/off_die_plan.rst \
  BUS_PLAN=$work/off_die.json "${spefs[@]}" bus-plan
grep -q "channel corridor .* lies outside the die" "$work/off_die.log" \
  || { echo "FAIL the off_die case did not name the channel corridor"; failed=1; }
must_fail over_banks "spine corridor .* overlaps u_bank" \
  run_make BUS_DIR=$work/over_banks BUS_TABLE=$work/over_banks.rst BUS_PLAN_TABLE=$work/over_banks_plan.rst \
  BUS_PLAN=$work/over_banks.json "${spefs[@]}" bus-plan
for name in off_die over_banks; do
  if [ -e $work/$name/bus_slow_func.log ]; then
    echo "FAIL the $name plan was checked only after the timing sessions"
    failed=1
  fi
done

# Departures of the lookup bus are marked against a plan that its built
# figures can't meet, and go once the plan allows them
python3 - "$plan" "$work/strict.json" <<'END'
import json, sys
plan = json.load(open(sys.argv[1]))
lookup = plan["buses"][0]
lookup.update(spacing_um=1.0, layers=["M9"], entry_layers=[], cell="BUFx24_ASAP7_75t_R")
json.dump(plan, open(sys.argv[2], "w"), indent=2)
END
python3 scripts/bus_table.py --out "$work/strict.rst" "${table_args[@]}" --plan "$work/strict.json" \
  --plan-out "$work/strict_plan.rst" --reports "${reports[@]}" > "$work/strict.log" 2>&1
lookup_departures=$(grep -c '^- lookup: ' "$work/strict_plan.rst" 2>/dev/null)
if [ "${lookup_departures:-0}" -ge 3 ]; then
  echo "PASS lookup departures marked against a strict plan: $lookup_departures"
else
  echo "FAIL under 3 departures marked for lookup against a strict plan: $(tail -1 "$work/strict.log")"
  failed=1
fi
python3 - "$plan" "$work/loose.json" <<'END'
import json, sys
plan = json.load(open(sys.argv[1]))
lookup = plan["buses"][0]
lookup.update(spacing_um=1000.0, layers=[f"M{index}" for index in range(1, 10)])
bus = next(bus for bus in plan["buses"] if bus["name"] == "return")
bus.update(spacing_um=50.0)
json.dump(plan, open(sys.argv[2], "w"), indent=2)
END
if python3 scripts/bus_table.py --out "$work/loose.rst" "${table_args[@]}" --plan "$work/loose.json" \
     --plan-out "$work/loose_plan.rst" --reports "${reports[@]}" > "$work/loose.log" 2>&1 \
   && ! grep -q '^- lookup: ' "$work/loose_plan.rst" && grep -q '^- return: longest stage' "$work/loose_plan.rst"; then
  echo "PASS loose plan: no lookup departure, a return spacing of 50 um departs"
else
  echo "FAIL loose plan: $(grep -m1 '^- lookup: \|bus_table:' "$work/loose_plan.rst" "$work/loose.log")"
  failed=1
fi

# Planned repeaters against the placement's repeater table: the table
# missing or cut, one snoop repeater short of the bus, and the register
# files' read data counted on recall as well, as the measurement of release
# 1.2 did
must_fail no_repeaters "absent_repeaters.tsv is missing" \
  run_make BUS_DIR=$work/no_repeaters BUS_TABLE=$work/no_repeaters.rst BUS_PLAN_TABLE=$work/no_repeaters_plan.rst \
  BUS_REPEATERS=$work/absent_repeaters.tsv "${spefs[@]}" bus-plan
snoop_rows=$(grep -c '^snoop	' build/cunene_sf/repeaters.tsv)
awk -F'\t' '$1 == "snoop" && !dropped { dropped = 1; next } { print }' build/cunene_sf/repeaters.tsv > "$work/short_repeaters.tsv"
must_fail short_repeaters "snoop has $snoop_rows planned repeaters on its segments and $((snoop_rows - 1)) in" \
  python3 scripts/bus_table.py --out "$work/short_repeaters.rst" "${table_args[@]}" --plan $plan \
  --plan-out "$work/short_repeaters_plan.rst" --reports "${reports[@]}" --repeaters "$work/short_repeaters.tsv"
{ head -n 100 build/cunene_sf/repeaters.tsv; sed -n 101p build/cunene_sf/repeaters.tsv | cut -f1-3; } \
  > "$work/cut_repeaters.tsv"
must_fail cut_repeaters "cut_repeaters.tsv: unparsed line" \
  python3 scripts/bus_table.py --out "$work/cut_repeaters.rst" "${table_args[@]}" --plan $plan \
  --plan-out "$work/cut_repeaters_plan.rst" --reports "${reports[@]}" --repeaters "$work/cut_repeaters.tsv"
awk -F'\t' -v OFS='\t' '{ print } $2 == "snoop" && $3 == "register files to the mesh registers" {
  $2 = "recall"; $3 = "register files to the head"; print }' $normal/wires_func.tsv > "$work/relabelled_wires.tsv"
must_fail relabelled_wires "recall has [0-9]* planned repeaters of snoop" \
  python3 scripts/bus_table.py --out "$work/relabelled_wires.rst" "${table_args[@]}" --plan $plan \
  --plan-out "$work/relabelled_wires_plan.rst" --reports "${reports[@]}" \
  --wires "$work/relabelled_wires.tsv" $normal/wires_impl.tsv

# Long-run lists that the target must refuse before the timing sessions: a
# list that is missing, one cut in the middle of a line, and an empty one
# from a script that writes only the header
long_nets=$normal/long_nets.tsv
{ head -n 200 $long_nets; sed -n 201p $long_nets | cut -c1-12 | tr -d '\n'; } > "$work/cut_nets.tsv"
printf 'set list [open $::env(LONG_NETS_OUT) w]\nputs $list "net\\tbus\\tkind\\treach_um\\tlayers"\nclose $list\n' \
  > "$work/empty_nets.tcl"
must_fail no_nets "absent_nets.tsv: No such file" \
  run_make BUS_DIR=$work/no_nets BUS_TABLE=$work/no_nets.rst BUS_PLAN_TABLE=$work/no_nets_plan.rst \
  BUS_LONG_NETS=$work/absent_nets.tsv "${spefs[@]}" bus-plan
must_fail cut_nets "cut_nets.tsv: unparsed line" \
  run_make BUS_DIR=$work/cut_nets BUS_TABLE=$work/cut_nets.rst BUS_PLAN_TABLE=$work/cut_nets_plan.rst \
  BUS_LONG_NETS=$work/cut_nets.tsv "${spefs[@]}" bus-plan
must_fail empty_nets "long_nets.tsv: lists no net" \
  run_make BUS_DIR=$work/empty_nets BUS_TABLE=$work/empty_nets.rst BUS_PLAN_TABLE=$work/empty_nets_plan.rst \
  BUS_LONG_NETS_SCRIPT=$work/empty_nets.tcl "${spefs[@]}" bus-plan
for name in no_nets cut_nets empty_nets; do
  if [ -e $work/$name/bus_slow_func.log ]; then
    echo "FAIL the $name list was read only after the timing sessions"
    failed=1
  fi
done

# Lists that the table must refuse: no header line, a net listed twice for
# its bus, and only nets of a bus that isn't planned
tail -n +2 $long_nets > "$work/headless_nets.tsv"
{ head -n 2 $long_nets; tail -n +2 $long_nets; } > "$work/twice_nets.tsv"
twice=$(sed -n 2p $long_nets | cut -f1)
awk -F'\t' 'NR == 1 || $2 == "config"' $long_nets > "$work/unplanned_nets.tsv"
for bad in "headless_nets:headless_nets.tsv: no header line" "twice_nets:$twice is listed twice" \
           "unplanned_nets:lookup: no routed net of the bus is in the long-run list"; do
  name=${bad%%:*}
  must_fail "$name" "${bad#*:}" python3 scripts/bus_table.py --out "$work/$name.rst" "${table_args[@]}" \
    --plan $plan --plan-out "$work/${name}_plan.rst" --reports "${reports[@]}" --long-nets "$work/$name.tsv"
done

# Names with DEF escapes match the traced nets, and a net that the final DEF
# lacks is counted, not refused
{ head -n 1 $long_nets; tail -n +2 $long_nets | sed 's/\[/\\[/g; s/\]/\\]/g'
  printf 'u_config.gone_net1\tconfig\tlong\t120.0\tM4-M7\n'; } > "$work/escaped_nets.tsv"
if python3 scripts/bus_table.py --out "$work/escaped.rst" "${table_args[@]}" --plan $plan \
     --plan-out "$work/escaped_plan.rst" --reports "${reports[@]}" --long-nets "$work/escaped_nets.tsv" \
     > "$work/escaped.log" 2>&1 \
   && grep -q "1 of [0-9]* long-run nets are not in" "$work/escaped.log" \
   && cmp -s <(tail -n +2 "$work/plan_table.rst" | sed '/^The list names/d') \
             <(tail -n +2 "$work/escaped_plan.rst" | sed '/^The list names/d'); then
  echo "PASS escaped list: same shares, $(grep -o '1 of [0-9]* long-run nets are not in' "$work/escaped.log")"
else
  echo "FAIL escaped list: $(grep -m1 'bus_table:' "$work/escaped.log")"
  failed=1
fi

# Pin places: a table that is missing, one cut in the middle of a line, and
# one without the output pin of the driver of the first traced net
must_fail no_pins "absent_pins.tsv: No such file" \
  python3 scripts/bus_table.py --out "$work/no_pins.rst" "${table_args[@]}" --plan $plan \
  --plan-out "$work/no_pins_plan.rst" --reports "${reports[@]}" --top-pins "$work/absent_pins.tsv"
{ head -n 5000 $normal/pins_top.tsv; sed -n 5001p $normal/pins_top.tsv | cut -f1-4 | tr -d '\n'; } > "$work/cut_pins.tsv"
must_fail cut_pins "cut_pins.tsv: unparsed line" \
  python3 scripts/bus_table.py --out "$work/cut_pins.rst" "${table_args[@]}" --plan $plan \
  --plan-out "$work/cut_pins_plan.rst" --reports "${reports[@]}" --top-pins "$work/cut_pins.tsv"
read -r first_net first_driver < <(awk -F'\t' '$1 == "net" && $4 == "top" && $6 !~ /^port:/ { print $5, $6; exit }' \
  $normal/wires_func.tsv)
awk -F'\t' -v net="$first_net" -v driver="$first_driver" '!($1 == net && $4 == "output")' $normal/pins_top.tsv \
  > "$work/driverless_pins.tsv"
must_fail driverless_pins "no pin of $first_driver on net $first_net" \
  python3 scripts/bus_table.py --out "$work/driverless_pins.rst" "${table_args[@]}" --plan $plan \
  --plan-out "$work/driverless_pins_plan.rst" --reports "${reports[@]}" --top-pins "$work/driverless_pins.tsv"

# Stage lists: one without the snoop's nets, whose traced nets are marked,
# and one that gives the first traced net a reach of 0.0 um
awk -F'\t' '$2 != "snoop"' $normal/stage_nets.tsv > "$work/no_snoop_stages.tsv"
if python3 scripts/bus_table.py --out "$work/no_snoop_stages.rst" "${table_args[@]}" --plan $plan \
     --plan-out "$work/no_snoop_stages_plan.rst" --reports "${reports[@]}" --stage-nets "$work/no_snoop_stages.tsv" \
     > "$work/no_snoop_stages.log" 2>&1 \
   && grep -q '^- stages: [0-9]* traced nets of the planned buses are not on the length step' "$work/no_snoop_stages_plan.rst"; then
  echo "PASS stage list without the snoop: $(grep -o '^- stages: [0-9]* traced nets' "$work/no_snoop_stages_plan.rst")"
else
  echo "FAIL stage list without the snoop: no departure marked ($(grep -m1 'bus_table:' "$work/no_snoop_stages.log"))"
  failed=1
fi
awk -F'\t' -v OFS='\t' -v net="$first_net" '$1 == net { $3 = "0.0" } { print }' $normal/stage_nets.tsv \
  > "$work/short_stages.tsv"
must_fail short_stages "$first_net reaches 0.0 um there" \
  python3 scripts/bus_table.py --out "$work/short_stages.rst" "${table_args[@]}" --plan $plan \
  --plan-out "$work/short_stages_plan.rst" --reports "${reports[@]}" --stage-nets "$work/short_stages.tsv"

# The flow's stage check after the ECO: the database before the length step
# holds stages over the limit, and the ECO's last database none
libs=$(run_make -s print-top-slow-libs)
stage_check() {
  LIBS="$libs" STAGE_NETS_ODB=$1 BUS_PLAN=$plan STAGE_NETS_OUT="$work/$2.tsv" STAGE_LIMIT=98 \
    $(run_make -s print-pnr-cmd) flow/cunene_sf/stage_nets.tcl
}
must_fail stages_before_length "nets of the planned buses reach over 98 um" stage_check build/cunene_sf/eco_slew.odb before_length
if stage_check build/cunene_sf/eco.odb after_eco > "$work/after_eco.log" 2>&1; then
  echo "PASS stage check after the ECO: $(grep -m1 '^stage_nets: no net' "$work/after_eco.log")"
else
  echo "FAIL stage check after the ECO: $(grep -m1 'stage_nets:.*over\|rror' "$work/after_eco.log")"
  failed=1
fi

for table in cut renamed missing garbled no_plan cut_plan_make off_die over_banks no_repeaters short_repeaters \
             relabelled_wires cut_repeaters no_nets cut_nets empty_nets headless_nets twice_nets unplanned_nets \
             no_pins cut_pins driverless_pins short_stages; do
  for file in "$work/$table.rst" "$work/${table}_plan.rst"; do
    [ -e "$file" ] && { echo "FAIL the $table case wrote $file"; failed=1; }
  done
done
for name in unmeasured no_spacing unplaced_trunk unplaced_corridor cut absent; do
  for file in "$work/${name}_plan_slack.rst" "$work/${name}_plan_table.rst"; do
    [ -e "$file" ] && { echo "FAIL the ${name} plan case wrote $file"; failed=1; }
  done
done

exit $failed
