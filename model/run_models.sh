#!/usr/bin/env bash
# Check the protocol models with rumur.
#
#   model/run_models.sh            check both models, every fix on
#   model/run_models.sh VARIANT    check one variant (a fix switched off), which must fail
#   model/run_models.sh --list     list the variants
#
# Build output goes to build/model/ under the repository root.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
# The message model takes about 190 s on an idle machine and timed out at 300 s
# beside a layout run, so the limit leaves room for a loaded machine.
limit=${MODEL_TIME_LIMIT:-900}
threads=4

# variant name, model, constant switched off
variants="
gap-three       sf_pipeline FIX_GAP_THREE
predecessor     sf_pipeline FIX_PREDECESSOR
same-cycle      sf_pipeline FIX_SAME_CYCLE
return-victim   sf_pipeline FIX_RETURN_VICTIM
set-in-flight   sf_pipeline FIX_SET_IN_FLIGHT
parity-return   sf_pipeline FIX_PARITY_RETURN
fill-rule       sf_messages FIX_FILL_RULE
mesh-reset      sf_messages FIX_MESH_RESET
stale-drain     sf_messages FIX_STALE_DRAIN
line-wait       sf_messages FIX_PREDECESSOR
"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (rumur is the Debian package rumur)" >&2
    exit 2
  fi
done

mkdir -p "$build"

# build NAME SOURCE: generate and compile one checker
build() {
  local name=$1 source=$2
  local options="--threads $threads --deadlock-detection off --pack-state off"
  options="$options --set-capacity 1073741824"
  if ! rumur $options --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "run_models: rumur failed on $name, see $build/$name.rumur.log" >&2
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "run_models: compile failed for $name, see $build/$name.cc.log" >&2
    return 2
  fi
}

# check NAME: run one checker, 0 for no error, 1 for an error, 2 for anything else
check() {
  local name=$1 status start
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  local states
  states=$(grep -A2 'State Space Explored' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "$name: time-out after $limit s"
    return 2
  fi
  if grep -q 'No error found' "$build/$name.log" && [ "$status" -eq 0 ]; then
    echo "$name: no error, $states ($seconds s)"
    return 0
  fi
  if grep -q 'error(s) found' "$build/$name.log"; then
    local message
    message=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
    echo "$name: error: $message, $states ($seconds s)"
    return 1
  fi
  echo "$name: checker ended with status $status, see $build/$name.log"
  return 2
}

if [ $# -eq 0 ]; then
  failed=0
  for model in sf_messages sf_pipeline; do
    build "$model" "$root/model/$model.m" || { failed=1; continue; }
    check "$model" || failed=1
  done
  if [ "$failed" -ne 0 ]; then
    echo "run_models: FAILED"
    exit 1
  fi
  echo "run_models: both models pass"
  exit 0
fi

if [ "$1" = "--list" ]; then
  echo "$variants" | awk 'NF { printf "%-15s %-12s %s\n", $1, $2, $3 }'
  exit 0
fi

line=$(echo "$variants" | awk -v name="$1" '$1 == name')
if [ -z "$line" ]; then
  echo "run_models: unknown variant $1 (try --list)" >&2
  exit 2
fi
set -- $line
name="$2-$1"
grep -q "^  $3: true;" "$root/model/$2.m" || { echo "run_models: $3 not found in $2.m" >&2; exit 2; }
sed "s/^  $3: true;/  $3: false;/" "$root/model/$2.m" > "$build/$name.m"
build "$name" "$build/$name.m" || exit 2
check "$name"
case $? in
  1) echo "run_models: $name fails as expected"; exit 0 ;;
  0) echo "run_models: $name found no error, but it should fail"; exit 1 ;;
  *) exit 2 ;;
esac
