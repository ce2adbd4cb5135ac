#!/bin/sh
# The power grouping must add up to a small run's figure, and stop a truncated or unreadable one
set -u
cd "$(dirname "$0")/../.."
work=build/tests/power_groups
rm -rf "$work"
good=$work/good
mkdir -p "$good/power" "$good/activity"

# Run folder
cat > "$good/power/macro0.lib" <<'EOF'
library(fakeram_16x8) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    power_lut_template(energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
cell(fakeram_16x8) {
    pin(clk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(energy) {
                index_1 ("0.01, 0.2");
                values ("1.0, 1.0")
            }
            fall_power(energy) {
                index_1 ("0.01, 0.2");
                values ("1.0, 1.0")
            }
        }
    }
    pin(ce_in) {
        direction : input;
    }
}
}
EOF
cat > "$good/power/power.tcl" <<'EOF'
set ::so::libs [list "/kit/lib/cells.lib" "/runs/fixture/power/macro0.lib"]
EOF
printf 'PINS 12\nSCRIPT FINISHED\n' > "$good/power/power.log"
printf 'create_clock -name clk -period 1.000000000 [get_ports {clk}]\n' > "$good/power/mode.sdc"
: > "$good/power/unannotated.txt"
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$good/power/instances.tsv"
printf '%s\t%s\t%s\t%s\t%s\t%s\n' \
  'u_sram.u_macro' 'fakeram_16x8' 0.0021 0.00001 0.0001 0.00221 \
  'clkbuf_0_clk' 'BUFx4_ASAP7_75t_R' 0.0002 0.0001 0.000001 0.000301 \
  'u_gate.u_icg' 'ICGx1_ASAP7_75t_R' 0.00005 0.00001 0.000001 0.000061 \
  'state_reg' 'SDFHx1_ASAP7_75t_R' 0.0003 0.00002 0.000002 0.000322 \
  '_101_' 'AND2x2_ASAP7_75t_R' 0.0001 0.00005 0.000001 0.000151 \
  'FILLER_0_1' 'DECAPx10_ASAP7_75t_R' 0.0 0.0 0.0 0.0 >> "$good/power/instances.tsv"
cat > "$good/activity/activity.tcl" <<'EOF'
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_sram.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_sram.u_macro.ce_in)" {1e+08 0.25}
EOF
cat > "$good/report.json" <<'EOF'
{"figures": {"power_mw": 6.045, "clock_power_mw": 0.362, "sequential_power_mw": 0.322},
 "checks": {"power": {"notes": []}}}
EOF
printf '[power]\nmacro_mw = { fakeram_16x8 = 3.0 }\n' > "$work/limits.toml"

# Bad copies
copy() { rm -rf "$work/$1"; cp -r "$good" "$work/$1"; }
copy cut_line
size=$(wc -c < "$good/power/instances.tsv")
head -c $((size - 12)) "$good/power/instances.tsv" > "$work/cut_line/power/instances.tsv"
copy cut_row
head -n 5 "$good/power/instances.tsv" > "$work/cut_row/power/instances.tsv"
copy unknown
sed 's/AND2x2_ASAP7_75t_R/AND2x2_OTHERKIT/' "$good/power/instances.tsv" > "$work/unknown/power/instances.tsv"
copy no_activity
rm "$work/no_activity/activity/activity.tcl"
copy over_split
sed 's/^\(u_sram.u_macro\tfakeram_16x8\t\)0.0021\t0.00001\t0.0001\t0.00221/\10.0019\t0.00021\t0.0001\t0.00221/' \
  "$good/power/instances.tsv" > "$work/over_split/power/instances.tsv"
copy no_column
cut -f1-5 "$good/power/instances.tsv" > "$work/no_column/power/instances.tsv"

failed=0
# A failure counts only with its own message, so that a crash can't stand in for it
expect() {
  want=$1; run=$2; message=$3
  if python3 scripts/power_groups.py --level fixture --limits "$work/limits.toml" --before "$work/$run" \
      --out "$work/$run.rst" > "$work/$run.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ] && grep -qF -- "$message" "$work/$run.log"; then
    echo "PASS $want: $run"
  else
    echo "FAIL expected $want with '$message': $run"; cat "$work/$run.log"; failed=1
  fi
}

expect pass good 'within 0.1 mW'
expect fail cut_line 'power_groups: FAIL: build/tests/power_groups/cut_line/power/instances.tsv:7: 4 columns'
expect fail cut_row 'the groups add up to 5.894 mW'
expect fail unknown 'instances unclassified, such as _101_ (AND2x2_OTHERKIT)'
expect fail no_activity 'activity.tcl is missing or empty'
expect fail over_split 'more than its internal power'
expect fail no_column 'columns are'

# The clock pin takes 1 pJ at 2e9 toggles per second, so 2 mW, and 0.5 mW gated at a duty of 0.25
for line in '**6.05**' 'Macro clock pins' '     - 2.00' '     - 0.50' '     - 0.250'; do
  if ! grep -qF -- "$line" "$work/good.rst"; then echo "FAIL good table lacks '$line'"; failed=1; fi
done
exit $failed
