#!/usr/bin/env bash
# The proof of the top's final netlist must pass on the real netlist and fail on a copy with the req_ready port buffer made an inverter, or with an ECO repeater fed from another repeater's net
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/tests/equiv_final
rm -rf "$work"
mkdir -p "$work"
netlist=build/equiv/cunene_sf_final.v
if [ ! -s "$netlist" ]; then
  echo "FAIL $netlist is missing (make equiv-top-final writes it)"
  exit 1
fi

# One instance line changed, and the change must have taken
mutate() {
  python3 - "$netlist" "$work/$1.v" "$1" <<'PYTHON'
import re
import sys

source, target, case = sys.argv[1:]
text = open(source).read()
if case == "swapped":
    text, count = re.subn(r"^ BUFx\w+_ASAP7_75t_(\w+) (\w+) (\(\.A\([^)]+\),\n\s+\.Y\(req_ready\)\);)", r" INVx2_ASAP7_75t_\1 \2 \3", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no port buffer drives req_ready")
elif case == "moved":
    repeaters = re.findall(r"^ BUFx12f_ASAP7_75t_L (eco_stage_\w+) \(\.A\(([^)]+)\)", text, re.M)
    if len(repeaters) < 2 or repeaters[0][1] == repeaters[1][1]:
        sys.exit(f"no two ECO repeaters on different nets: {repeaters[:2]}")
    (name, net), (_, wrong) = repeaters[:2]
    text = text.replace(f" {name} (.A({net})", f" {name} (.A({wrong})", 1)
    print(f"{name} moved from {net} to {wrong}")
open(target, "w").write(text)
PYTHON
}

# Each case in a folder of its own, which keeps its checker's log
prove() {
  make --no-print-directory equiv-top-final EQUIV_DIR="$work/$1" EQUIV_TOP_FINAL_NETLIST="$2"
}

failed=0
start=$SECONDS
if prove real "$netlist" > "$work/real.log" 2>&1; then
  echo "PASS real netlist: $(grep -m1 '^wall:' "$work/real.log")"
else
  echo "FAIL real netlist: $(grep -m1 'FAILED\|rror' "$work/real.log")"
  failed=1
fi
for case in swapped moved; do
  if ! mutate "$case" > "$work/$case.mutate.log" 2>&1; then
    echo "FAIL $case: $(tail -1 "$work/$case.mutate.log")"
    failed=1
    continue
  fi
  cmp -s "$netlist" "$work/$case.v" && { echo "FAIL $case: the copy is unchanged"; failed=1; continue; }
  if prove "$case" "$work/$case.v" > "$work/$case.log" 2>&1; then
    echo "FAIL $case passed"
    failed=1
  elif grep -q "FAILED (exit 1)" "$work/$case.log"; then
    echo "PASS $case caught: $(grep -m1 'FAILED (exit 1)' "$work/$case.log")"
  else
    echo "FAIL $case failed without a difference: $(grep -m1 'FAILED\|rror' "$work/$case.log")"
    failed=1
  fi
done
echo "equiv final: $((SECONDS - start)) s"
exit $failed
