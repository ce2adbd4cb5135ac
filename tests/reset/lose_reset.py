#!/usr/bin/env python3
"""Copy of a netlist in which the flop behind one output port never takes its reset (D left open)."""
import argparse
import re
import sys

STATEMENT = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--port', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('netlist')
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Driver of each net, by the output pins of the cells
    drivers = {}
    offset = 0
    for statement in text.split(';'):
        match = STATEMENT.match(statement)
        if match:
            cell, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            for pin in ('Y', 'QN', 'Q'):
                if pin in pins:
                    drivers[pins[pin]] = (cell, name, pins, offset, offset + len(statement))
        offset += len(statement) + 1

    net = arguments.port
    path = []
    while True:
        if net not in drivers:
            print(f'lose_reset.py: nothing drives {net} (from {arguments.port} through {" ".join(path)})')
            return 1
        cell, name, pins, start, end = drivers[net]
        path.append(f'{name} ({cell})')
        if re.match(r'^(SDF|DFF)', cell):
            break
        if not re.match(r'^(BUF|INV|HB|CKINV)', cell) or 'A' not in pins:
            print(f'lose_reset.py: {arguments.port} comes from {name} ({cell}), not straight from a flop')
            return 1
        net = pins['A']

    statement = text[start:end]
    changed, count = re.subn(r'\.D\([^()]*\)', '.D()', statement, count=1)
    if count != 1:
        print(f'lose_reset.py: {name} has no D connection')
        return 1
    with open(arguments.out, 'w') as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f'lose_reset.py: {arguments.port} from {" <- ".join(path)}, D left open')
    return 0


if __name__ == '__main__':
    sys.exit(main())
