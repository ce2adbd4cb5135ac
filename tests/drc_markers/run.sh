#!/bin/sh
# The marker count must stop a report with an unlisted marker, a missing, cut or garbled report, and pass a listed or clean one
set -u
cd "$(dirname "$0")/../.."
work=build/tests/drc_markers
rm -rf "$work"
mkdir -p "$work"

# A clean route leaves an empty report, as the real reports of both levels show
: > "$work/clean.rpt"
printf 'violation type: Metal Spacing\n\tsrcs: net:net_a net:net_b\n\tbbox = (24.4010, 12.8880) - (24.4400, 12.9120) on Layer M4\n' > "$work/marker.rpt"
printf 'violation type: Short\n\tsrcs: net:net_c\n\tbbox = ( 1.0, 2.0 ) - ( 1.5, 2.5 ) on Layer M2\n' > "$work/spaced.rpt"
cat "$work/marker.rpt" "$work/spaced.rpt" > "$work/two.rpt"
head -2 "$work/marker.rpt" > "$work/cut.rpt"
{ cat "$work/marker.rpt"; echo 'markers drawn from the last iteration'; } > "$work/garbled.rpt"
sed 's/ on Layer M4$//' "$work/marker.rpt" > "$work/no_layer.rpt"
printf 'other:drc  something else\n' > "$work/pending_without"
printf 'top:drc  one spacing marker left at a bank pin\n' > "$work/pending_with"
printf 'top:drc\n' > "$work/pending_bare"

failed=0
expect() {
  want=$1; shift
  if python3 scripts/drc_markers.py "$@" > "$work/last.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then echo "PASS $want: $* ($(tail -1 "$work/last.log"))"; else echo "FAIL expected $want: $*"; cat "$work/last.log"; failed=1; fi
}

expect fail top "$work/pending_without" "$work/marker.rpt"
expect fail top "$work/pending_without" "$work/clean.rpt" "$work/two.rpt"
expect fail top "$work/pending_bare" "$work/marker.rpt"
expect fail top "$work/pending_with" "$work/absent.rpt"
expect fail top "$work/pending_with" "$work/clean.rpt" "$work/absent.rpt"
expect fail top "$work/pending_with" "$work/cut.rpt"
expect fail top "$work/pending_with" "$work/garbled.rpt"
expect fail top "$work/pending_with" "$work/no_layer.rpt"
expect fail top "$work/pending_with"
expect pass top "$work/pending_with" "$work/marker.rpt"
expect pass top "$work/pending_with" "$work/two.rpt"
expect pass top "$work/pending_without" "$work/clean.rpt"
exit $failed
