#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: traced for the shift bench, or one broken in a copy.

A chain is followed from scan_in[n] through buffers, inverters, scan flops (SI to QN) and any
block instance (its scan_in[k] to its scan_out[j], traced in the block's own netlist) to
scan_out[n], counting the inversions on the way.
"""
import argparse
import re
import sys

# Cells that pass the chain from A to Y, and whether they invert
PASS_CELLS = [
    (re.compile(r'^(BUF|HB)\w*_ASAP7_75t_\w+$'), False),
    (re.compile(r'^(INV|CKINV)\w*_ASAP7_75t_\w+$'), True),
]
SCAN_FLOP = re.compile(r'^SDF[HL]\w*_ASAP7_75t_\w+$')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bit nets, msb first]})
        self.assigns = []        # (target bit, source bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith('\\') else word


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = list(tokens(strip_comments(handle.read())))
        position = 0
        while position < len(words):
            if words[position] != 'module':
                position += 1
                continue
            module, position = parse_module(words, position + 1)
            modules[module.name] = module
    return modules


def parse_range(words, position):
    if words[position] != '[':
        return None, None, position
    msb = int(words[position + 1])
    lsb = int(words[position + 3])
    return msb, lsb, position + 5


def parse_bits(words, position, widths):
    """One connection expression: a net, a bit or range of a net, a constant or a concatenation."""
    word = words[position]
    if word == '{':
        bits = []
        position += 1
        while words[position] != '}':
            more, position = parse_bits(words, position, widths)
            bits.extend(more)
            if words[position] == ',':
                position += 1
        return bits, position + 1
    if word == ')':
        return [], position
    if "'" in word:
        width, value = word.split("'")
        base = value[0].lower()
        digits = value[1:].replace('_', '')
        number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base]) if re.fullmatch(r'[0-9a-fA-F]+', digits) else None
        count = int(width)
        if number is None:
            return [f"1'b{digits[0].lower()}"] * count, position + 1
        return [f"1'b{(number >> i) & 1}" for i in range(count - 1, -1, -1)], position + 1
    name = word
    position += 1
    if position < len(words) and words[position] == '[':
        first = int(words[position + 1])
        if words[position + 2] == ':':
            last = int(words[position + 3])
            step = -1 if first >= last else 1
            return [f'{name}[{i}]' for i in range(first, last + step, step)], position + 5
        return [f'{name}[{first}]'], position + 3
    if name in widths and widths[name] is not None:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)], position
    return [name], position


def parse_module(words, position):
    module = Module(words[position])
    widths = {}
    while words[position] != ';':
        position += 1
    position += 1
    while words[position] != 'endmodule':
        word = words[position]
        if word in ('input', 'output', 'inout', 'wire'):
            msb, lsb, position = parse_range(words, position + 1)
            names = []
            while words[position] != ';':
                if words[position] != ',':
                    names.append(words[position])
                position += 1
            position += 1
            for name in names:
                widths[name] = None if msb is None else (msb, lsb)
                if word != 'wire':
                    module.ports[name] = (word, msb, lsb)
        elif word == 'assign':
            target, position = parse_bits(words, position + 1, widths)
            source, position = parse_bits(words, position + 1, widths)
            module.assigns.extend(zip(target, source))
            position += 1
        else:
            cell = word
            name = words[position + 1]
            position += 2
            if words[position] != '(':
                raise SystemExit(f'chains.py: cannot read the statement at {cell} {name} in {module.name}')
            position += 1
            pins = {}
            while words[position] != ')':
                if words[position] == ',':
                    position += 1
                    continue
                if words[position] != '.':
                    raise SystemExit(f'chains.py: positional connection on {name} in {module.name}')
                pin = words[position + 1]
                position += 3
                bits, position = parse_bits(words, position, widths)
                pins[pin] = bits
                position += 1
            position += 2
            module.instances[name] = (cell, pins)
    return module, position + 1


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.bank_paths = {}

    def load_map(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if cell in self.modules:
                    direction = self.modules[cell].ports.get(pin, ('input',))[0]
                    if direction != 'input':
                        continue
                elif pin in OUTPUT_PINS:
                    continue
                for index, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((name, pin, index))
        for target, source in module.assigns:
            loads.setdefault(source, []).append(('assign', target, 0))
        self.loads[module.name] = loads
        return loads

    def next_steps(self, module, net, inverted):
        """Scan elements reached from net through buffers, inverters and assigns."""
        found = []
        stack = [(net, inverted, 0)]
        seen = set()
        outputs = set(module.port_bits('scan_out'))
        while stack:
            bit, parity, cells = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                found.append(('port', bit, parity, cells))
            for name, pin, index in self.load_map(module).get(bit, []):
                if name == 'assign':
                    stack.append((pin, parity, cells))
                    continue
                cell, pins = module.instances[name]
                if SCAN_FLOP.match(cell):
                    if pin == 'SI':
                        found.append(('flop', name, parity, cells))
                    continue
                if cell in self.modules and pin == 'scan_in':
                    found.append(('block', (name, index), parity, cells))
                    continue
                for pattern, inverts in PASS_CELLS:
                    if pattern.match(cell) and pin == 'A':
                        stack.append((pins['Y'][0], parity ^ inverts, cells + 1))
        return found

    def trace(self, module, start):
        """From an input bit to an output bit: (output bit, inverted, elements along the way)."""
        elements = []
        net = start
        inverted = False
        visited = set()
        while True:
            found = self.next_steps(module, net, inverted)
            if len(found) != 1:
                where = ', '.join(f'{kind} {name}' for kind, name, *_ in found) or 'nothing'
                raise ChainError(f'{module.name}: {net} reaches {where} after {len(elements)} elements')
            kind, name, inverted, cells = found[0]
            if kind == 'port':
                return name, inverted, elements
            if name in visited:
                raise ChainError(f'{module.name}: the chain closes a loop at {name}')
            visited.add(name)
            if kind == 'flop':
                elements.append(('flop', name))
                net = module.instances[name][1]['QN'][0]
                inverted = not inverted
            else:
                instance, index = name
                cell, pins = module.instances[instance]
                block = self.modules[cell]
                port_bit = block.port_bits('scan_in')[index]
                output_bit, block_inverted, block_elements = self.block_path(block, port_bit)
                elements.append(('block', instance, port_bit, output_bit, block_elements))
                output_index = block.port_bits('scan_out').index(output_bit)
                net = pins['scan_out'][output_index]
                inverted ^= block_inverted

    def block_path(self, block, port_bit):
        key = (block.name, port_bit)
        if key not in self.bank_paths:
            self.bank_paths[key] = self.trace(block, port_bit)
        return self.bank_paths[key]


class ChainError(Exception):
    pass


def flop_count(elements):
    count = 0
    for element in elements:
        if element[0] == 'flop':
            count += 1
        else:
            count += flop_count(element[4])
    return count


def top_chains(modules, top):
    if top not in modules:
        raise SystemExit(f'chains.py: no module {top} in the netlists')
    module = modules[top]
    if 'scan_in' not in module.ports or 'scan_out' not in module.ports:
        raise SystemExit(f'chains.py: {top} has no scan_in or scan_out port')
    return module, sorted(module.port_bits('scan_in'), key=lambda bit: int(bit.split('[')[1][:-1]))


def command_trace(arguments):
    modules = parse(arguments.netlists)
    module, inputs = top_chains(modules, arguments.top)
    tracer = Chains(modules)
    lengths = []
    inverts = []
    lines = []
    failed = False
    for chain, start in enumerate(inputs):
        try:
            end, inverted, elements = tracer.trace(module, start)
        except ChainError as error:
            lines.append(f'chain {chain}: broken, {error}')
            failed = True
            continue
        if end != f'scan_out[{chain}]':
            lines.append(f'chain {chain}: ends at {end}')
            failed = True
            continue
        length = flop_count(elements)
        parts = []
        for element in elements:
            if element[0] == 'block':
                parts.append(f'{element[1]} {element[2]} {flop_count(element[4])}')
        own = sum(1 for element in elements if element[0] == 'flop')
        parts.append(f'{arguments.top} {own}')
        lengths.append(length)
        inverts.append(int(inverted))
        polarity = 'inverting' if inverted else 'non-inverting'
        lines.append(f'chain {chain}: {length} flops, {polarity} ({", ".join(parts)})')

    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if failed:
        return 1

    with open(arguments.package, 'w') as handle:
        handle.write(f'// Generated by tests/scan/chains.py from {" ".join(arguments.netlists)}\n')
        handle.write('package scan_chains;\n')
        handle.write('  timeunit 1ns;\n  timeprecision 1ps;\n')
        handle.write(f'  localparam int CHAINS = {len(lengths)};\n')
        handle.write(f'  localparam int LENGTH [CHAINS] = \'{{{", ".join(map(str, lengths))}}};\n')
        handle.write(f'  localparam bit INVERT [CHAINS] = \'{{{", ".join(map(str, inverts))}}};\n')
        handle.write(f'  localparam int LONGEST = {max(lengths)};\n')
        handle.write('endpackage\n')
    return 0


def rewire(text, instance, pin, net):
    """Replace the connection of one pin of one instance in the netlist text."""
    escaped = '\\' + instance + ' ' if not re.fullmatch(r'[A-Za-z_]\w*', instance) else instance
    start = text.find(' ' + escaped + ' (')
    if start < 0:
        start = text.find(' ' + escaped + '(')
    if start < 0:
        raise SystemExit(f'chains.py: {instance} not found in the netlist text')
    end = text.index(';', start)
    statement = text[start:end]
    changed, count = re.subn(r'\.' + pin + r'\(([^()]*)\)', f'.{pin}({net})', statement, count=1)
    if count != 1:
        raise SystemExit(f'chains.py: {instance} has no pin {pin}')
    return text[:start] + changed + text[end:]


def command_break(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = parse([arguments.netlist] + arguments.blocks)
    module, inputs = top_chains(modules, arguments.top)
    tracer = Chains(modules)

    def own_flops(chain):
        _, _, elements = tracer.trace(module, inputs[chain])
        return [element[1] for element in elements if element[0] == 'flop']

    if arguments.mode == 'cut':
        flops = own_flops(0)
        victim = flops[len(flops) // 2]
        text = rewire(text, victim, 'SI', '')
        note = f'cut: {victim} SI left open in chain 0'
    else:
        first = own_flops(0)
        second = own_flops(len(inputs) // 2)
        one = first[len(first) // 2]
        other = second[len(second) // 2]
        one_net = module.instances[one][1]['SI'][0]
        other_net = module.instances[other][1]['SI'][0]
        text = rewire(text, one, 'SI', other_net)
        text = rewire(text, other, 'SI', one_net)
        note = f'swap: SI of {one} (chain 0) and {other} (chain {len(inputs) // 2}) exchanged'

    with open(arguments.out, 'w') as handle:
        handle.write(text)
    print(note)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    trace = commands.add_parser('trace')
    trace.add_argument('--top', required=True)
    trace.add_argument('--package', required=True)
    trace.add_argument('--report', required=True)
    trace.add_argument('netlists', nargs='+')
    broken = commands.add_parser('break')
    broken.add_argument('--top', required=True)
    broken.add_argument('--mode', choices=['cut', 'swap'], required=True)
    broken.add_argument('--out', required=True)
    broken.add_argument('--blocks', nargs='*', default=[])
    broken.add_argument('netlist')
    arguments = parser.parse_args()
    if arguments.command == 'trace':
        return command_trace(arguments)
    return command_break(arguments)


if __name__ == '__main__':
    sys.exit(main())
