#!/usr/bin/env bash
# Equivalence of one netlist with its RTL, by gatesyn's reference and eqcheck.
# Settings come from the environment, as tools/equiv.mk sets them.
set -euo pipefail

: "${EQUIV_TOP:?}" "${EQUIV_DIR:?}" "${EQUIV_NETLIST:?}" "${EQUIV_RTL:?}" "${EQUIV_LIBS:?}" "${EQUIV_CLOCKS:?}"
EQUIV_STAGES=${EQUIV_STAGES:-}
EQUIV_REMOVE_PORTS=${EQUIV_REMOVE_PORTS:-}
EQUIV_CONSTANTS=${EQUIV_CONSTANTS:-}
EQUIV_THREADS=${EQUIV_THREADS:-4}
EQUIV_BUDGET_S=${EQUIV_BUDGET_S:-600}

job_start=$SECONDS

# Inputs, resolved before we leave the repository
netlist=$(realpath -e "$EQUIV_NETLIST")
rtl=()
for file in $EQUIV_RTL; do
  rtl+=("$(realpath -e "$file")")
done
libs=()
for lib in $EQUIV_LIBS; do
  libs+=("$(realpath -e "$lib")")
done
stages=""
if [[ -n $EQUIV_STAGES ]]; then
  stages=$(realpath -e "$EQUIV_STAGES")
fi

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in
# its own folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$EQUIV_DIR"
work=$(realpath -e "$EQUIV_DIR")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log" "$work/eqcheck.out" "$work/report.json" "$work/verdict.txt"
mkdir -p "$work/in"
cd "$work"

# Reference
ref_args=(--top "$EQUIV_TOP" -o in/ref.v --findings in/ref.findings --threads "$EQUIV_THREADS")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for port in $EQUIV_REMOVE_PORTS; do
  ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" "${rtl[@]}" > ref.log 2>&1 || { tail -20 ref.log; echo "equiv $EQUIV_TOP: reference not written"; exit 1; }

# An x of the RTL (a read past an array's end, say) lets the netlist take
# either value there, so such findings switch the job to dont_care. We print
# them, because dont_care then covers every x of the reference.
if grep -E '^(z|stop) ' in/ref.findings; then
  echo "equiv $EQUIV_TOP: the reference has findings that the job does not cover"
  exit 1
fi
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  golden_x=dont_care
fi

# Netlist copy, without the ports that the RTL does not drive alike
python3 - "$netlist" in/net.v $EQUIV_REMOVE_PORTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)
EOF

# Job
hints=""
if [[ -n $stages ]]; then
  cp -r "$stages" in/stages
  hints="hints: ['in/stages']"
fi
quoted_list() {
  local out="" item
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted_list "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list $EQUIV_CLOCKS)"
  [[ -n $EQUIV_CONSTANTS ]] && echo "constants: {$EQUIV_CONSTANTS}"
  [[ -n $hints ]] && echo "$hints"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Check
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$((SECONDS - start))

# Only exit 0 is a proof: 2 (no answer) can hide a real difference.
verdict=$(grep -h 'Verdict:' eqcheck.out | tail -1 | sed -E 's/^(\[[^]]*\] ){3}//')
if [[ -z $verdict ]]; then
  verdict="no verdict, exit $status"
fi
{
  echo "design: $EQUIV_TOP"
  echo "netlist: $EQUIV_NETLIST"
  echo "exit: $status"
  echo "wall: ${elapsed} s, $((SECONDS - job_start)) s with the reference"
  echo "$verdict"
} | tee verdict.txt
if [[ $status -ne 0 ]]; then
  tail -20 eqcheck.out
  echo "equiv $EQUIV_TOP: FAILED (exit $status), see $work/eqcheck.out"
  exit 1
fi
echo "equiv $EQUIV_TOP: passed"
