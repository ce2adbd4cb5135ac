#!/usr/bin/env bash
# Each physical check must fail on a bad input, then runs once on the real layouts
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/checks/faults
mkdir -p "$build"
threads=${FLOW_THREADS:-2}

make_files=(-f Makefile)
grep -q '^include scripts/checks.mk' Makefile || make_files+=(-f scripts/checks.mk)
run_make() {
  make --no-print-directory "${make_files[@]}" FLOW_THREADS="$threads" "$@"
}

# The flat cases take the latest stage of the top that exists. On the placed
# top latency and skew are not measured.
stage=placed
for candidate in final routed cts; do
  if [ -s build/cunene_sf/$candidate.odb ]; then
    stage=$candidate
    break
  fi
done
echo "NOTE flat timing cases run on the top's $stage stage"
latency_pattern="FAIL clk latency at"
[ $stage = placed ] && latency_pattern="latency and skew not measured"

failed=0

# $1 case name, $2 pattern that the failure must show, then make's arguments
must_fail() {
  local name=$1 pattern=$2
  shift 2
  if run_make "$@" > "$build/$name.log" 2>&1; then
    echo "FAIL $name passed"
    failed=1
  elif grep -q -- "$pattern" "$build/$name.log"; then
    echo "PASS $name caught: $(grep -m1 -- "$pattern" "$build/$name.log")"
  else
    echo "FAIL $name failed without '$pattern': $(grep -m1 'FAIL\|missing\|rror' "$build/$name.log")"
    failed=1
  fi
}

real_run() {
  local name=$1
  shift
  if run_make "$@" > "$build/$name.log" 2>&1; then
    echo "PASS $name on the real layouts: $(tail -1 "$build/$name.log")"
  else
    echo "FAIL $name on the real layouts:"
    grep 'FAIL\|missing' "$build/$name.log" | sed 's/^/  /'
    failed=1
  fi
}

# Bank parasitics in nanofarads instead of picofarads
bank_spef=build/checks/flat/sf_bank.spef
run_make FLAT_TOP_STAGE=$stage flat-timing > "$build/flat_prepare.log" 2>&1
if [ ! -s "$bank_spef" ]; then
  echo "FAIL $bank_spef was not written"
  exit 1
fi
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 1 NF/' "$bank_spef" > "$build/heavy.spef"
cmp -s "$bank_spef" "$build/heavy.spef" && { echo "FAIL no capacitance unit was changed"; exit 1; }
must_fail flat_heavy_wires "FAIL setup WNS" FLAT_TOP_STAGE=$stage FLAT_BANK_SPEF="$build/heavy.spef" flat-timing

# Bank parasitics cut after the first thousand nets
awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' "$bank_spef" > "$build/short.spef"
must_fail flat_short_spef "FAIL drivers without parasitics" FLAT_TOP_STAGE=$stage FLAT_BANK_SPEF="$build/short.spef" flat-timing

# Latency and skew limits below any tree
must_fail flat_latency "$latency_pattern" FLAT_TOP_STAGE=$stage FLAT_LATENCY_LIMIT=100 FLAT_SKEW_LIMIT=5 flat-timing

# Shares under limits that the bank's repair and the top's placement exceed
must_fail vt_hold_limit "FAIL sf_bank (final.odb) hold buffers" VT_HOLD_LIMIT=1 vt-share
must_fail vt_slvt_limit "FAIL cunene_sf (final.odb) SLVT" VT_SLVT_LIMIT=1 vt-share

# Top die 2 um taller, so that the north channel grows by as much
top_def=build/cunene_sf/final.def
[ -s "$top_def" ] || top_def=build/cunene_sf/placed.def
awk '/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$/ { $8 += 2000 } { print }' "$top_def" > "$build/tall.def"
cmp -s "$top_def" "$build/tall.def" && { echo "FAIL the die area was not changed"; exit 1; }
must_fail channel_tall_die "FAIL widest plain channel" CHANNEL_DEF="$build/tall.def" utilization

# Bank utilization against a plan far below it
must_fail bank_utilization "FAIL utilization" UTIL_PLAN=40 utilization

# Top parasitics cut after the first thousand nets: the port clock figures
# must not come from a top whose wires were mostly not read
port_spef=build/checks/flat/cunene_sf_port.spef
run_make port-clock > "$build/port_prepare.log" 2>&1
if [ ! -s "$port_spef" ]; then
  echo "FAIL $port_spef was not written"
  exit 1
fi
awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' "$port_spef" > "$build/port_short.spef"
must_fail port_short_spef "drivers have no parasitics" PORT_TOP_SPEF="$build/port_short.spef" port-clock

# Congestion picture from a report with one entry cut short, and without a
# report from a global route log that shows overflow or can't be read. The
# real bank has no overflow, so the report is made up in the router's format.
lefs=$(make --no-print-directory -s print-bank-lefs)
congestion_case() {
  local name=$1
  local message=$2
  shift 2
  if python3 scripts/congestion_map.py "$@" build/sf_bank/routed.def $lefs -o "$build/$name.png" \
      > "$build/$name.log" 2>&1; then
    echo "FAIL $name passed"
    failed=1
  elif grep -q "$message" "$build/$name.log"; then
    echo "PASS $name caught: $(tail -1 "$build/$name.log")"
  else
    echo "FAIL $name failed without the expected message: $(tail -1 "$build/$name.log")"
    failed=1
  fi
}
cat > "$build/congestion_made.rpt" <<'RPT'
violation type: Horizontal congestion
	srcs: net:a
	comment: capacity:10 usage:12 congestion:2
	bbox = (100.0, 2.0) - (101.0, 3.0) on Layer M4
violation type: Horizontal congestion
	srcs: net:b
	comment: capacity:10 usage:11 congestion:1
	bbox = (101.0, 2.0) - (102.0, 3.0) on Layer M4
RPT
awk '/comment:/ && !cut { cut = 1; next } { print }' "$build/congestion_made.rpt" > "$build/congestion_cut.rpt"
congestion_case congestion_cut "read 1 of 2 entries" "$build/congestion_cut.rpt"
printf 'Total          1546393        294405           19.04%%             3 /  1 /  7\n' > "$build/grt_over.log"
congestion_case congestion_missing_with_overflow "gives an overflow of 7 tracks" "$build/none.rpt" --grt-log "$build/grt_over.log"
printf 'no table here\n' > "$build/grt_bad.log"
congestion_case congestion_missing_unread_log "no final congestion table" "$build/none.rpt" --grt-log "$build/grt_bad.log"
congestion_case congestion_missing_no_log "no global route log was given" "$build/none.rpt"

# Real layouts
real_run bank_congestion bank-congestion
real_run flat_timing FLAT_TOP_STAGE=final flat-timing
real_run vt_share vt-share
real_run utilization utilization
real_run port_clock port-clock
exit $failed
