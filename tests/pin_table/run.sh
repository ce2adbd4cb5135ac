#!/usr/bin/env bash
# The pin table must fail on a DEF that it cannot read in full, then match the committed table
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/integration/pin_table
mkdir -p "$work"
def=${PIN_TABLE_DEF:-build/cunene_sf/final.def}
run=${PIN_TABLE_RUN:-$(sed -n 's/^PIN_TABLE_RUN ?= *//p' scripts/checks.mk)}
[ -s "$def" ] || { echo "FAIL $def is missing"; exit 1; }

failed=0

# $1 case name, $2 pattern that the failure must show; the case's DEF is $work/$1.def
must_fail() {
  local name=$1 pattern=$2
  if cmp -s "$def" "$work/$name.def"; then
    echo "FAIL $name: the DEF was not changed"
    failed=1
  elif python3 scripts/pin_table.py "$work/$name.def" "$run" "$work/$name.rst" > "$work/$name.log" 2>&1; then
    echo "FAIL $name passed"
    failed=1
  elif grep -q -- "$pattern" "$work/$name.log"; then
    echo "PASS $name caught: $(cat "$work/$name.log")"
  else
    echo "FAIL $name failed without '$pattern': $(cat "$work/$name.log")"
    failed=1
  fi
  rm -f "$work/$name.def"
}

# One pin's statement cut out of PINS, with the count left and then corrected
cut_pin='/^PINS /{pins=1} /^END PINS/{pins=0} pins && /^    - ack_id\[3\] /{skip=1} skip && /;$/{skip=0; next} !skip'
awk "$cut_pin" "$def" > "$work/cut_pin.def"
must_fail cut_pin "PINS declares 408 pins, the section holds 407"
awk "$cut_pin" "$def" | sed 's/^PINS 408 ;$/PINS 407 ;/' > "$work/cut_pin_recounted.def"
must_fail cut_pin_recounted "nets name 1 pins that PINS lacks: ack_id\[3\]"

# The pin and its net cut out, with the count corrected
awk '/^    - ack_id\[3\] /{skip=1} skip && /;$/{skip=0; next} !skip' "$def" | sed 's/^PINS 408 ;$/PINS 407 ;/' > "$work/cut_pin_and_net.def"
must_fail cut_pin_and_net "bus ack_id lacks bits \[3\]"

# A group left without pins
awk '/^    - axi_phase /{skip=1} skip && /;$/{skip=0; next} !skip' "$def" | sed 's/^PINS 408 ;$/PINS 407 ;/' > "$work/empty_group.def"
must_fail empty_group "no pin in the group AXI phase"

# A port that no group takes
sed 's/\<scan_en\>/test_en/g' "$def" > "$work/ungrouped.def"
must_fail ungrouped "pin test_en matches 0 groups"

# The first M6 pin of the mesh group (ack_id) moved off the east edge, and the same pin turned
placed=$(awk '/^    - ack_id\[/{pin=1} pin && /LAYER M6/{m6=1} pin && /PLACED/{if (m6) {print NR; exit} pin=0; m6=0}' "$def")
[ -n "$placed" ] || { echo "FAIL no M6 pin of ack_id in $def"; exit 1; }
sed "${placed}s/PLACED ( [0-9]* \([0-9]*\) ) N ;/PLACED ( 400000 \1 ) N ;/" "$def" > "$work/off_edge.def"
must_fail off_edge "a M6 shape lies on no edge of the die"
sed "${placed}s/) N ;\$/) FS ;/" "$def" > "$work/turned.def"
must_fail turned "orientation FS is not handled"

# A DEF cut short inside PINS
sed '/^    - rst_n /q' "$def" > "$work/truncated.def"
must_fail truncated "PINS section has no END PINS"

# The real DEF gives the committed table
if python3 scripts/pin_table.py "$def" "$run" "$work/real.rst" > "$work/real.log" 2>&1 \
   && diff doc/integration_pins.rst "$work/real.rst" > "$work/real.diff"; then
  echo "PASS real: $(cat "$work/real.log"), same as doc/integration_pins.rst"
else
  echo "FAIL real: $(cat "$work/real.log") $(head -5 "$work/real.diff")"
  failed=1
fi
exit $failed
