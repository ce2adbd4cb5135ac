#!/usr/bin/env bash
# The foot report on the placed top, and on three bad inputs that it must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/tests/foot_report
rm -rf "$work"
mkdir -p "$work"
threads=${FLOW_THREADS:-4}
pnr=$(make -s --no-print-directory print-pnr-cmd FLOW_THREADS="$threads")
placed=build/cunene_sf/placed.odb
[ -s "$placed" ] || { echo "FAIL $placed is missing"; exit 1; }

failed=0

# $1 case name, then make's arguments
report() {
  local name=$1
  shift
  make --no-print-directory FLOW_THREADS="$threads" FOOT_ODB="$placed" FOOT_EXTRACT=0 \
    FOOT_REPORT="$work/$name/foot_report.txt" "$@" foot-report > "$work/$name.log" 2>&1
}

# $1 case name, $2 pattern that the failure must show, then make's arguments
must_fail() {
  local name=$1 pattern=$2
  shift 2
  if report "$name" "$@"; then
    echo "FAIL $name passed"
    failed=1
  elif grep -q -- "$pattern" "$work/$name.log"; then
    echo "PASS $name caught: $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    echo "FAIL $name failed without '$pattern': $(grep -m1 'rror\|FAIL\|missing' "$work/$name.log")"
    failed=1
  fi
}

# Real placed top: twelve classes at each corner
if report placed; then
  rows=$(grep -c '^[a-z_]* *\(setup\|hold\) *-\?[0-9]' "$work/placed/foot_report.txt")
  if [ "$rows" -eq 24 ]; then
    echo "PASS placed: $(grep -m1 '^unattributed' "$work/placed/foot_report.txt"), $rows path rows"
  else
    echo "FAIL placed: $rows path rows, expected 24"
    failed=1
  fi
else
  echo "FAIL placed: $(grep -m1 'rror\|FAIL' "$work/placed.log")"
  failed=1
fi

# No database
must_fail no_database "$work/none.odb is missing" FOOT_ODB="$work/none.odb"

# Port registers renamed, so that the in-flight check starts from nothing
cat > "$work/rename.tcl" <<TCL
read_db $placed
foreach inst [[ord::get_db_block] getInsts] {
  set name [\$inst getName]
  if {[string match u_foot.u_port.port_* \$name]} {
    \$inst rename [string map {.port_ .held_} \$name]
  }
}
write_db $work/renamed.odb
TCL
if ! $pnr "$work/rename.tcl" > "$work/rename.log" 2>&1 || [ ! -s "$work/renamed.odb" ]; then
  echo "FAIL no renamed copy: $(grep -m1 'rror' "$work/rename.log")"
  exit 1
fi
must_fail renamed_port "class check_port .* matches nothing" FOOT_ODB="$work/renamed.odb"

# Request inputs taken off timing, so that their class has no timed path
{ cat constraints/cunene_sf.sdc; echo 'set_false_path -from [get_ports req_*]'; } > "$work/untimed.sdc"
must_fail untimed_request "no timed setup path in request" TOP_SDC="$work/untimed.sdc"

[ $failed -eq 0 ] && echo "foot report tests: PASS" || echo "foot report tests: FAIL"
exit $failed
