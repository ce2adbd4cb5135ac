#!/usr/bin/env python3
"""Fail a stage report whose setup or hold slack is negative, unless the level's slack is pending."""
import re
import sys


def summary(path):
    figures = {}
    inside = False
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line == "summary":
                inside = True
            elif line == "end summary":
                return figures
            elif inside and line:
                name, *values = line.split()
                try:
                    figures[name] = [float(value) for value in values]
                except ValueError:
                    sys.exit(f"{path}: unparsed summary line '{line}'")
    sys.exit(f"{path}: no complete summary section")


def pending_rows(path):
    with open(path) as pending:
        return {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: slack_gate.py LEVEL REPORT PENDING")
    level, report, pending = sys.argv[1:]
    figures = summary(report)
    misses = []
    for name in ("setup_wns_slow_ps", "hold_wns_fast_ps"):
        if name not in figures:
            sys.exit(f"{report}: {name} missing from the summary")
        if figures[name][0] < 0:
            misses.append(f"{name} {figures[name][0]}")
    if not misses:
        print(f"slack gate {level}: met ({report})")
        return
    if f"{level}:slack" in pending_rows(pending):
        print(f"slack gate {level}: {', '.join(misses)}, listed as {level}:slack in {pending}")
        return
    sys.exit(f"slack gate {level}: {', '.join(misses)} in {report}, and {pending} lists no {level}:slack")


if __name__ == "__main__":
    main()
