#!/usr/bin/env bash
# The repeater plan must stop on a bus that matches no net, the repeater check on a moved, resized or missing repeater or a trunk over the banks, the long-net list on a group that matches no pin, and the layer check on a list that is cut, lacks its header or names a net that isn't there
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/repeater_tests
rm -rf "$work"
mkdir -p "$work"
pnr=$(make -s --no-print-directory print-pnr-cmd FLOW_THREADS=2)
plan=flow/cunene_sf/bus_plan.json
floorplan=build/cunene_sf/floorplan.odb
routed=build/cunene_sf/routed.odb
table=build/cunene_sf/repeaters.tsv
long_nets=build/cunene_sf/long_nets_route.tsv
for input in "$floorplan" "$routed" "$table" "$long_nets"; do
  [ -s "$input" ] || { echo "FAIL $input is missing"; exit 1; }
done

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
    echo "FAIL $name failed without '$pattern': $(grep -m1 'rror\|FAIL' "$work/$name.log")"
    failed=1
  fi
}

# The completion bus alone, on the floorplan, where no cell is placed yet and
# so no net is long: its real pins pass, and misspelt ones must stop the script.
one_bus() {
  python3 - "$plan" "$1" > "$2" <<'PYTHON'
import json, sys
plan = json.load(open(sys.argv[1]))
bus = next(bus for bus in plan["buses"] if bus["name"] == "completion")
bus["pins"] = [sys.argv[2]]
plan["buses"] = [bus]
json.dump(plan, sys.stdout, indent=2)
PYTHON
}
cat > "$work/plan.tcl" <<TCL
read_db $floorplan
source flow/cunene_sf/repeaters.tcl
TCL
one_bus "u_foot.completion_*/D" "$work/real.json"
one_bus "u_foot.completed_*/D" "$work/misspelt.json"
if BUS_PLAN=$work/real.json REPEATER_TABLE=$work/real.tsv $pnr "$work/plan.tcl" > "$work/real.log" 2>&1; then
  echo "PASS real pins: $(grep -m1 '^repeaters: completion' "$work/real.log")"
else
  echo "FAIL real pins: $(grep -m1 'rror' "$work/real.log")"
  failed=1
fi
must_fail misspelt_bus "the completion bus matches no net" \
  env BUS_PLAN=$work/misspelt.json REPEATER_TABLE=$work/misspelt.tsv $pnr "$work/plan.tcl"

# The routed top against tables that differ from it in one repeater, and
# against a plan whose spine trunk is pinned onto the east column
check() {
  env BUS_PLAN=${3:-$plan} REPEATER_TABLE="$1" ODB_IN=$routed REPORT_OUT="$work/$2.txt" $pnr flow/cunene_sf/repeater_check.tcl
}
if check "$table" real > "$work/check_real.log" 2>&1; then
  echo "PASS routed top: $(tail -1 "$work/check_real.log")"
else
  echo "FAIL routed top: $(grep -m1 '^FAIL' "$work/real.txt")"
  failed=1
fi
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $6 = sprintf("%.3f", $6 + 0.216) } { print }' "$table" > "$work/moved.tsv"
must_fail moved "moved from" check "$work/moved.tsv" moved
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $3 = "BUFx4f_ASAP7_75t_L" } { print }' "$table" > "$work/resized.tsv"
must_fail resized "planned BUFx4f_ASAP7_75t_L" check "$work/resized.tsv" resized
awk -F'\t' 'BEGIN { OFS = "\t" } { print } END { print "lookup", "spine_lookup_absent", "BUFx12f_ASAP7_75t_L", "1.000", "1.000", "1.000", "1.000" }' \
  "$table" > "$work/missing.tsv"
must_fail missing "spine_lookup_absent is gone" check "$work/missing.tsv" missing
{ head -3 "$table"; sed -n 4p "$table" | cut -f1-4; } > "$work/cut.tsv"
must_fail cut_table "unparsed line" check "$work/cut.tsv" cut
python3 - "$plan" "$work/east_trunk.json" <<'PYTHON'
import json, sys
plan = json.load(open(sys.argv[1]))
plan["trunks"]["spine"]["at_um"] = 300.0
json.dump(plan, open(sys.argv[2], "w"), indent=2)
PYTHON
must_fail east_trunk "spine trunk at x 300.000, 24.0 um wide, overlaps u_bank1" check "$table" east_trunk "$work/east_trunk.json"

# Long-net list of the routed top, and a plan with a group that matches nothing
libs=$(make -s --no-print-directory print-top-slow-libs)
list_nets() {
  env LIBS="$libs" LONG_NETS_ODB=$routed BUS_PLAN="$1" LONG_NETS_OUT="$2" $pnr flow/cunene_sf/long_nets.tcl
}
if list_nets "$plan" "$work/long_nets.tsv" > "$work/long_nets.log" 2>&1; then
  echo "PASS long-net list: $(grep -m1 'nets in' "$work/long_nets.log")"
else
  echo "FAIL long-net list: $(grep -m1 'rror' "$work/long_nets.log")"
  failed=1
fi
python3 - "$plan" "$work/no_group.json" <<'PYTHON'
import json, sys
plan = json.load(open(sys.argv[1]))
plan["long_nets"]["groups"][0]["pins"] = ["u_foot.u_outcome.bus_*/Q*"]
json.dump(plan, open(sys.argv[2], "w"), indent=2)
PYTHON
must_fail no_group "result matches no pin" list_nets "$work/no_group.json" "$work/no_group.tsv"

# Layer check of the routed top on its own list, then on a cut list and on
# one with a net that the database lacks
layers() {
  env ODB_IN=$routed LONG_NETS="$1" ACCESS_UM=1.0 REPORT_OUT="$work/$2.txt" $pnr flow/cunene_sf/layer_check.tcl
}
if layers "$long_nets" layers_real > "$work/layers_real.log" 2>&1; then
  echo "PASS layer check: $(sed -n 2p "$work/layers_real.txt")"
else
  echo "FAIL layer check: $(grep -m1 'rror' "$work/layers_real.log")"
  failed=1
fi
{ head -3 "$long_nets"; sed -n 4p "$long_nets" | cut -f1-3; } > "$work/cut_nets.tsv"
must_fail cut_list "unparsed line" layers "$work/cut_nets.tsv" cut_list
{ cat "$long_nets"; printf 'net_absent\tlookup\tlong\t50.0\tM4-M7\n'; } > "$work/absent_net.tsv"
must_fail absent_net "net_absent is not in" layers "$work/absent_net.tsv" absent_net
tail -n +2 "$long_nets" > "$work/headless_nets.tsv"
must_fail headless_list "has no header" layers "$work/headless_nets.tsv" headless_list

exit $failed
