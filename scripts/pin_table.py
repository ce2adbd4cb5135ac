#!/usr/bin/env python3
"""Write the top's pin table for the integration notes from a final DEF."""
import hashlib
import re
import sys

# Each port must match exactly one group.
GROUPS = [
    ("clock", "``clk``", r"clk"),
    ("resets", "``rst_n``, ``rst_axi_n``", r"rst_n|rst_axi_n"),
    ("request", "``req_*``", r"req_\w+(\[\d+\])?"),
    ("result", "``rsp_*``", r"rsp_\w+(\[\d+\])?"),
    ("snoop", "``snp_*``", r"snp_\w+(\[\d+\])?"),
    ("acknowledge", "``ack_*``", r"ack_\w+(\[\d+\])?"),
    ("AXI4-Lite", "``axi_aw*`` to ``axi_r*``", r"axi_(aw|w|b|ar|r)\w+(\[\d+\])?"),
    ("AXI phase", "``axi_phase``", r"axi_phase"),
    ("scan control", "``scan_en``, ``scan_mode``", r"scan_en|scan_mode"),
    ("scan inputs", "``scan_in*``", r"scan_in\[\d+\]"),
    ("scan outputs", "``scan_out*``", r"scan_out\[\d+\]"),
    ("supplies", "``VDD``, ``VSS``", r"VDD|VSS"),
]
EDGES = ["south", "west", "north", "east"]


class DefError(Exception):
    pass


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path):
    """Return units, die box, the PINS statements, their declared count and the pins that nets name."""
    digest = hashlib.sha256()
    units = None
    die = None
    declared = None
    pins_text = []
    section = None
    connected = set()
    with open(path, "rb") as stream:
        for raw in stream:
            digest.update(raw)
            line = raw.decode("ascii", errors="replace").strip()
            if section == "PINS":
                if line == "END PINS":
                    section = "PINS done"
                else:
                    pins_text.append(line)
                continue
            if section in ("NETS", "SPECIALNETS"):
                if line == f"END {section}":
                    section = None
                else:
                    connected.update(re.findall(r"\(\s*PIN\s+(\S+)\s*\)", line))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                    raise DefError(f"unparsed UNITS line '{line}'")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise DefError(f"DIEAREA is not a rectangle: '{line}'")
                die = numbers
            elif words[0] == "PINS":
                if section is not None:
                    raise DefError("more than one PINS section")
                declared = int(words[1])
                section = "PINS"
            elif words[0] in ("NETS", "SPECIALNETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA line")
    if section == "PINS":
        raise DefError("PINS section has no END PINS")
    if section is not None:
        raise DefError(f"{section} section has no END {section}")
    if declared is None:
        raise DefError("no PINS section")
    if not connected:
        raise DefError("no net names a pin")
    return units, die, " ".join(pins_text), declared, connected, digest.hexdigest()


def parse_pins(text):
    """Return a list of (name, use, shapes), each shape (layer, x0, y0, x1, y1) in database units."""
    statements = [statement.split() for statement in " ".join(tokens(text)).split(";")]
    pins = []
    for words in statements:
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"unparsed pin statement '{' '.join(words[:8])}'")
        name = words[1]
        use = "SIGNAL"
        ports = [[]]
        places = [None]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"pin {name}: unparsed '{words[index]}'")
            keyword = words[index + 1] if index + 1 < len(words) else ""
            index += 2
            if keyword in ("NET", "DIRECTION"):
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "USE":
                use = words[index]
                index += 1
            elif keyword == "PORT":
                if ports[-1] or places[-1]:
                    ports.append([])
                    places.append(None)
            elif keyword == "LAYER":
                layer = words[index]
                box = words[index + 1:index + 9]
                if box[0] != "(" or box[3:5] != [")", "("] or box[7] != ")":
                    raise DefError(f"pin {name}: unparsed LAYER shape '{' '.join(box)}'")
                ports[-1].append((layer, *(int(value) for value in box[1:3] + box[5:7])))
                index += 9
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point = words[index:index + 5]
                if point[0] != "(" or point[3] != ")":
                    raise DefError(f"pin {name}: unparsed placement '{' '.join(point)}'")
                if point[4] != "N":
                    raise DefError(f"pin {name}: orientation {point[4]} is not handled")
                places[-1] = (int(point[1]), int(point[2]))
                index += 5
            else:
                raise DefError(f"pin {name}: unparsed keyword '{keyword}'")
        shapes = []
        for port, place in zip(ports, places):
            if not port or place is None:
                raise DefError(f"pin {name}: a port has no shape or no placement")
            x, y = place
            shapes.extend((layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in port)
        pins.append((name, use, shapes))
    return pins


def edges_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touched = []
    if y0 <= die[1]:
        touched.append("south")
    if x0 <= die[0]:
        touched.append("west")
    if y1 >= die[3]:
        touched.append("north")
    if x1 >= die[2]:
        touched.append("east")
    return touched


def group_of(name):
    matches = [group for group in GROUPS if re.fullmatch(group[2], name)]
    if len(matches) != 1:
        raise DefError(f"pin {name} matches {len(matches)} groups, expected one")
    return matches[0]


def layer_key(layer):
    number = re.sub(r"\D", "", layer)
    return (int(number) if number else 0, layer)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_table.py DEF RUN OUTPUT")
    def_path, run, output = sys.argv[1:]
    try:
        units, die, pins_text, declared, connected, digest = read_def(def_path)
        pins = parse_pins(pins_text)
        names = {name for name, _, _ in pins}
        if len(pins) != declared:
            raise DefError(f"PINS declares {declared} pins, the section holds {len(pins)}")
        missing = sorted(connected - names)
        if missing:
            raise DefError(f"nets name {len(missing)} pins that PINS lacks: {', '.join(missing[:5])}")
        buses = {}
        for name in names:
            bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if bit:
                buses.setdefault(bit.group(1), set()).add(int(bit.group(2)))
        for bus, bits in sorted(buses.items()):
            if bits != set(range(max(bits) + 1)):
                raise DefError(f"bus {bus} lacks bits {sorted(set(range(max(bits) + 1)) - bits)}")

        placed = []
        for name, use, shapes in pins:
            group = group_of(name)
            for shape in shapes:
                touched = edges_of(shape, die)
                if not touched:
                    raise DefError(f"pin {name}: a {shape[0]} shape lies on no edge of the die")
                if len(touched) > 1 and use == "SIGNAL":
                    raise DefError(f"pin {name}: a {shape[0]} shape lies on the {' and '.join(touched)} edges")
                placed.append((group[0], name, shape, touched))

        # A supply shape in a corner counts for the edge where the rest of its layer lies.
        single = {(label, touched[0], shape[0]) for label, _, shape, touched in placed if len(touched) == 1}
        rows = {}
        for label, name, shape, touched in placed:
            if len(touched) > 1:
                touched = [edge for edge in touched if (label, edge, shape[0]) in single] or touched
            for edge in touched:
                if edge in ("south", "north"):
                    low, high = max(shape[1], die[0]), min(shape[3], die[2])
                else:
                    low, high = max(shape[2], die[1]), min(shape[4], die[3])
                row = rows.setdefault((label, edge), {"pins": set(), "low": low, "high": high, "layers": set()})
                row["pins"].add(name)
                row["low"] = min(row["low"], low)
                row["high"] = max(row["high"], high)
                row["layers"].add(shape[0])
        for label, _, _ in GROUPS:
            if not any(key[0] == label for key in rows):
                raise DefError(f"no pin in the group {label}")
    except (DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_table: {def_path}: {error}")

    lines = [
        f".. Generated by scripts/pin_table.py from {def_path} (layout run {run}, sha256 {digest[:12]}). Do not edit.",
        "",
        f".. list-table:: Pins of the top, by group and edge (run ``{run}``)",
        "   :header-rows: 1",
        "   :widths: 16 30 8 10 22 14",
        "",
        "   * - group",
        "     - ports",
        "     - pins",
        "     - edge",
        "     - range (um)",
        "     - layers",
    ]
    for label, ports, _ in GROUPS:
        for edge in EDGES:
            row = rows.get((label, edge))
            if not row:
                continue
            layers = ", ".join(sorted(row["layers"], key=layer_key))
            lines += [
                f"   * - {label}",
                f"     - {ports}",
                f"     - {len(row['pins'])}",
                f"     - {edge}",
                f"     - {row['low'] / units:.3f} to {row['high'] / units:.3f}",
                f"     - {layers}",
            ]
    with open(output, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(pins)} pins in {len(rows)} rows from {def_path}, written to {output}")


if __name__ == "__main__":
    main()
