#!/bin/sh
# The slack gate must stop a report with unlisted negative slack, and pass a listed or met one
set -u
cd "$(dirname "$0")/../.."
work=build/tests/slack_gate
mkdir -p "$work"

printf 'summary\nsetup_wns_slow_ps -3.0\nhold_wns_fast_ps 5.0\nend summary\n' > "$work/missed.txt"
printf 'summary\nsetup_wns_slow_ps 2.0\nhold_wns_fast_ps 5.0\nend summary\n' > "$work/met.txt"
printf 'summary\nsetup_wns_slow_ps 2.0\nhold_wns_fast_ps\nend summary\n' > "$work/cut.txt"
printf 'other:slack  something else\n' > "$work/pending_without"
printf 'top:slack  listed miss\n' > "$work/pending_with"

failed=0
expect() {
  want=$1; shift
  if python3 scripts/slack_gate.py "$@" > "$work/last.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then echo "PASS $want: $*"; else echo "FAIL expected $want: $*"; cat "$work/last.log"; failed=1; fi
}

expect fail top "$work/missed.txt" "$work/pending_without"
expect fail top "$work/cut.txt" "$work/pending_with"
expect fail top "$work/absent.txt" "$work/pending_with"
expect pass top "$work/missed.txt" "$work/pending_with"
expect pass top "$work/met.txt" "$work/pending_without"
exit $failed
