#!/usr/bin/env python3
"""Count the markers in the router's DRC reports and fail on any that signoff/pending does not list.

usage: drc_markers.py LEVEL PENDING REPORT [REPORT ...]

LEVEL is sf_bank or cunene_sf. Markers in any report pass only if PENDING has
a row LEVEL:drc with its reason. A clean route leaves an empty report.
"""
import re
import sys
from collections import Counter

TYPE = re.compile(r"^\s*violation type:\s*(\S.*)$")
SOURCES = re.compile(r"^\s+srcs:.*$")
BOX = re.compile(r"^\s+bbox = \(\s*-?[0-9.]+,\s*-?[0-9.]+\s*\) - \(\s*-?[0-9.]+,\s*-?[0-9.]+\s*\) on Layer (\S+)\s*$")


def counted(number):
    return f"{number} marker" if number == 1 else f"{number} markers"


def markers(path):
    found = []
    kind = None
    try:
        report = open(path)
    except OSError as error:
        sys.exit(f"{path}: no report ({error.strerror})")
    with report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if kind is None:
                match = TYPE.match(line)
                if not match:
                    sys.exit(f"{path}:{number}: unparsed line '{line}'")
                kind = match.group(1).strip()
            elif SOURCES.match(line):
                continue
            else:
                match = BOX.match(line)
                if not match:
                    sys.exit(f"{path}:{number}: unparsed line '{line}'")
                found.append((kind, match.group(1)))
                kind = None
    if kind is not None:
        sys.exit(f"{path}: the last marker ({kind}) has no bbox line")
    return found


def pending_reason(path, key):
    try:
        pending = open(path)
    except OSError as error:
        sys.exit(f"{path}: no pending list ({error.strerror})")
    with pending:
        for line in pending:
            if not line.strip() or line.startswith("#"):
                continue
            name, *reason = line.split(maxsplit=1)
            if name == key:
                if not reason:
                    sys.exit(f"{path}: row {key} gives no reason")
                return reason[0].strip()
    return None


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    level, pending, *reports = sys.argv[1:]
    key = f"{level}:drc"
    kinds = Counter()
    for path in reports:
        found = markers(path)
        print(f"drc {level}: {counted(len(found))} in {path}")
        kinds.update(f"{kind} on {layer}" for kind, layer in found)
    total = sum(kinds.values())
    if not total:
        return
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    reason = pending_reason(pending, key)
    if reason is None:
        sys.exit(f"drc {level}: {counted(total)} ({summary}), and {pending} lists no {key}")
    print(f"drc {level}: {counted(total)} ({summary}), listed as {key} in {pending}: {reason}")


if __name__ == "__main__":
    main()
