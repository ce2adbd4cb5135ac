#!/usr/bin/env python3
"""Bus plan tables: the plan of each long bus against its built figures, routed slack per segment, wires by layer and repeaters."""
import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict


class TableError(Exception):
    pass


# Bus slack reports
def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines:
        raise TableError(f"{path}: empty report")
    header = re.fullmatch(r"bus slack, corner (\w+), mode (\w+)", lines[0])
    if not header:
        raise TableError(f"{path}: unparsed header: {lines[0]}")
    corner, mode = header.groups()
    rows = {}
    failures = None
    for line in lines[1:]:
        if not line or line.startswith(("top netlist ", "bank netlist ", "constraints ", "PASS ")):
            continue
        if line.startswith("FAIL "):
            raise TableError(f"{path}: {line}")
        if line.startswith("failures "):
            failures = int(line.split()[1])
            continue
        fields = line.split("\t")
        if fields[0] != "segment" or len(fields) != 7:
            raise TableError(f"{path}: unparsed line: {line}")
        _, bus, name, setup, hold, setup_path, hold_path = fields
        for value in (setup, hold):
            if value != "untimed" and not re.fullmatch(r"-?\d+\.\d", value):
                raise TableError(f"{path}: no slack for {bus} {name}: {value}")
        rows[(bus, name)] = (setup, hold, setup_path, hold_path)
    if failures is None:
        raise TableError(f"{path}: no failure count, the report is cut short")
    if failures:
        raise TableError(f"{path}: {failures} failures")
    if not rows:
        raise TableError(f"{path}: no segment")
    return corner, mode, rows


# Nets, repeaters and logic of each segment
def read_wires(path):
    segments = {}
    nets = defaultdict(list)
    cells = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        key = tuple(fields[1:4])
        if fields[0] == "segment" and len(fields) == 5:
            segments[key] = int(fields[4])
        elif fields[0] == "net" and len(fields) == 7:
            nets[key].append((fields[4], fields[5], fields[6].split()))
        elif fields[0] == "cell" and len(fields) == 7:
            cells[key].append((fields[4], fields[5], fields[6]))
        else:
            raise TableError(f"{path}: unparsed line: {line}")
    for key, count in segments.items():
        if len(nets[key]) != count:
            raise TableError(f"{path}: {' '.join(key)} lists {len(nets[key])} nets of {count}")
    if not segments:
        raise TableError(f"{path}: no segment")
    return segments, nets, cells


# Bus plan file
PLAN_KEYS = {
    "name": str,
    "stations": list,
    "layers": list,
    "entry_layers": list,
    "cell": str,
    "spacing_um": (int, float),
    "feedthrough": str,
}

# Floorplan features that a trunk or corridor can run along, by direction
FEATURES = {"spine": "vertical", "north_channel": "horizontal"}


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


# Trunks and corridors, each along a feature or pinned by typed figures
def check_floorplan_keys(path, plan):
    trunks = plan.get("trunks")
    if not isinstance(trunks, dict) or not trunks:
        raise TableError(f"{path}: no trunks")
    for name, trunk in trunks.items():
        label = f"{name} trunk"
        if not isinstance(trunk, dict):
            raise TableError(f"{path}: {label} is not an object")
        if not is_number(trunk.get("width_um")) or not trunk["width_um"] > 0:
            raise TableError(f"{path}: {label}: width_um is {trunk.get('width_um')!r}")
        along = trunk.get("along")
        if along is not None and along not in FEATURES:
            raise TableError(f"{path}: {label} runs along {along!r}, not one of {', '.join(FEATURES)}")
        if "at_um" in trunk and not is_number(trunk["at_um"]):
            raise TableError(f"{path}: {label}: at_um is {trunk['at_um']!r}")
        if "direction" in trunk and trunk["direction"] not in ("vertical", "horizontal"):
            raise TableError(f"{path}: {label}: direction is {trunk['direction']!r}")
        if along is None and ("at_um" not in trunk or "direction" not in trunk):
            raise TableError(f"{path}: {label} runs along no feature and has no at_um and direction")
    corridors = plan.get("corridors")
    if not isinstance(corridors, list) or not corridors:
        raise TableError(f"{path}: no corridors")
    names = set()
    for index, corridor in enumerate(corridors):
        if not isinstance(corridor, dict):
            raise TableError(f"{path}: corridor {index + 1} is not an object")
        label = f"{corridor.get('name', index + 1)} corridor"
        if not isinstance(corridor.get("name"), str) or corridor["name"] in names:
            raise TableError(f"{path}: {label} has no name of its own")
        names.add(corridor["name"])
        if not isinstance(corridor.get("layer"), str) or not re.fullmatch(r"M\d+", corridor["layer"]):
            raise TableError(f"{path}: {label}: layer is {corridor.get('layer')!r}")
        if not is_number(corridor.get("adjustment")) or not 0 < corridor["adjustment"] <= 1:
            raise TableError(f"{path}: {label}: adjustment is {corridor.get('adjustment')!r}")
        along = corridor.get("along")
        if along is not None and along not in FEATURES:
            raise TableError(f"{path}: {label} runs along {along!r}, not one of {', '.join(FEATURES)}")
        box = corridor.get("box_um")
        if box is not None and not (isinstance(box, list) and len(box) == 4 and all(map(is_number, box))
                                    and box[0] < box[2] and box[1] < box[3]):
            raise TableError(f"{path}: {label}: box_um is {box!r}")
        if along is None and box is None:
            raise TableError(f"{path}: {label} runs along no feature and has no box_um")
        pair = corridor.get("from_pair")
        if pair is not None and (not isinstance(pair, int) or isinstance(pair, bool) or pair < 0):
            raise TableError(f"{path}: {label}: from_pair is {pair!r}, not a pair number")
    for bus in plan["buses"]:
        if isinstance(bus, dict) and "trunk" in bus and bus["trunk"] not in trunks:
            raise TableError(f"{path}: {bus.get('name')} runs on trunk {bus['trunk']!r}, which is not planned")


def read_plan(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    try:
        plan = json.loads(text)
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: not valid JSON, {error}")
    if not isinstance(plan, dict) or not isinstance(plan.get("description"), str):
        raise TableError(f"{path}: no description")
    if not isinstance(plan.get("buses"), list) or not plan["buses"]:
        raise TableError(f"{path}: no buses")
    check_floorplan_keys(path, plan)
    buses = {}
    for index, bus in enumerate(plan["buses"]):
        if not isinstance(bus, dict):
            raise TableError(f"{path}: bus {index + 1} is not an object")
        label = bus.get("name", f"bus {index + 1}")
        for key, kind in PLAN_KEYS.items():
            if key not in bus:
                raise TableError(f"{path}: {label} has no {key}")
            if not isinstance(bus[key], kind) or isinstance(bus[key], bool):
                raise TableError(f"{path}: {label}: {key} is {bus[key]!r}")
        for key in ("stations", "layers", "entry_layers"):
            if not all(isinstance(item, str) and item for item in bus[key]):
                raise TableError(f"{path}: {label}: {key} must list names")
        for layer in bus["layers"] + bus["entry_layers"]:
            if not re.fullmatch(r"M\d+", layer):
                raise TableError(f"{path}: {label}: no layer {layer}")
        if not bus["layers"]:
            raise TableError(f"{path}: {label} has no layers")
        if not bus["spacing_um"] > 0:
            raise TableError(f"{path}: {label}: spacing_um is {bus['spacing_um']}")
        prefix = bus.get("prefix", "")
        if not isinstance(prefix, str):
            raise TableError(f"{path}: {label}: prefix is {prefix!r}")
        if bus["name"] in buses:
            raise TableError(f"{path}: {label} is planned twice")
        buses[bus["name"]] = dict(bus, repeater_prefix=prefix)
    return buses


# Repeater table of the placement: planned repeaters by bus
REPEATER_COLUMNS = ["bus", "instance", "cell", "planned_x", "planned_y", "x", "y"]


def read_repeater_table(path, plan):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != REPEATER_COLUMNS:
        raise TableError(f"{path}: no header line ({' '.join(REPEATER_COLUMNS)})")
    counts = Counter()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(REPEATER_COLUMNS) or not fields[1]:
            raise TableError(f"{path}: unparsed line: {line}")
        if fields[0] not in plan:
            raise TableError(f"{path}: {fields[1]} belongs to {fields[0]}, which is not planned")
        counts[fields[0]] += 1
    if not counts:
        raise TableError(f"{path}: no repeater")
    return counts


# Long-run nets of the flow, each with its bus and the layer range that it was given
LONG_NET_COLUMNS = ["net", "bus", "kind", "reach_um", "layers"]
LONG_NET_BUSES = {"lookup", "return", "recall", "completion", "snoop", "acknowledge", "credit", "result",
                  "init_done", "reset", "scan", "config"}


def read_long_nets(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != LONG_NET_COLUMNS:
        raise TableError(f"{path}: no header line ({' '.join(LONG_NET_COLUMNS)})")
    buses = defaultdict(set)
    listed = Counter()
    for line in lines[1:]:
        fields = line.split("\t")
        if (len(fields) != len(LONG_NET_COLUMNS) or not fields[0] or fields[1] not in LONG_NET_BUSES
                or fields[2] not in ("tree", "long") or not re.fullmatch(r"\d+(\.\d+)?", fields[3])
                or not re.fullmatch(r"M\d+(-M\d+)?", fields[4])):
            raise TableError(f"{path}: unparsed line: {line}")
        name = plain(fields[0])
        if fields[1] in buses[name]:
            raise TableError(f"{path}: {fields[0]} is listed twice for {fields[1]}")
        buses[name].add(fields[1])
        listed[fields[1]] += 1
    if not buses:
        raise TableError(f"{path}: lists no net")
    return buses, listed


# Stage list of the ECO's length step (flow/cunene_sf/stage_nets.tcl): net,
# bus and reach in um
STAGE_COLUMNS = ["net", "bus", "reach_um"]


def read_stage_nets(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != STAGE_COLUMNS:
        raise TableError(f"{path}: no header line ({' '.join(STAGE_COLUMNS)})")
    nets = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(STAGE_COLUMNS) or not fields[0] or not re.fullmatch(r"\d+\.\d", fields[2]):
            raise TableError(f"{path}: unparsed line: {line}")
        nets[plain(fields[0])] = (fields[1], float(fields[2]))
    if not nets:
        raise TableError(f"{path}: lists no net")
    return nets


# DEF: placement, pins and routed length by layer of the wanted nets
def plain(name):
    return name.replace("\\", "")


def read_def(path, wanted):
    components = {}
    pins = {}
    lengths = {}
    names = set()
    die = None
    units = None
    section = None
    current = None
    pin_name = None
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[plain(name)] = (master, int(x), int(y), orient)
            elif section == "PINS":
                if text.startswith("- "):
                    pin_name = plain(text.split()[1])
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match and pin_name:
                    pins[pin_name] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if text.startswith("- "):
                    name = plain(text.split()[1])
                    names.add(name)
                    current = name if name in wanted else None
                    if current:
                        lengths[current] = Counter()
                    text = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                    if not text:
                        continue
                    text = "ROUTED" + text
                if current and re.match(r"(\+ )?(ROUTED|NEW|FIXED) ", text):
                    add_route(text, lengths[current], path)
    if units is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA")
    missing = [name for name in wanted if name not in lengths]
    if missing:
        raise TableError(f"{path}: {len(missing)} nets not found, first {missing[0]}")
    scale = 1.0 / units
    return {
        "components": components,
        "pins": pins,
        "lengths": {name: {layer: value * scale for layer, value in counter.items()} for name, counter in lengths.items()},
        "names": names,
        "die": (die[0] * scale, die[1] * scale),
        "scale": scale,
    }


def add_route(text, counter, path):
    tokens = text.replace("+ ", "").split()
    layer = tokens[1]
    if not re.fullmatch(r"M\d+", layer):
        raise TableError(f"{path}: unparsed route: {text}")
    points = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in (";", "TAPER"):
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif re.fullmatch(r"[\w\[\]\.]+", token):
            index += 1
        else:
            raise TableError(f"{path}: unparsed route: {text}")
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        counter[layer] += abs(x1 - x0) + abs(y1 - y0)


# Positions of the elements that a trace names
def locate(element, level, top, bank, bank_orients):
    if level == "bank":
        if element.startswith("port:"):
            return bank["pins"][element[5:]]
        return origin(bank, element)
    if element.startswith("port:"):
        return top["pins"][element[5:]]
    if "/" in element:
        instance, port = element.split("/", 1)
        master, x, y, orient = top["components"][instance]
        px, py = bank["pins"][port]
        width = round(bank["die"][0] / bank["scale"])
        height = round(bank["die"][1] / bank["scale"])
        transforms = {"N": (px, py), "FN": (width - px, py), "S": (width - px, height - py), "FS": (px, height - py)}
        if orient not in transforms:
            raise TableError(f"{instance}: orientation {orient} is not handled")
        bank_orients[instance] = orient
        dx, dy = transforms[orient]
        return (x + dx, y + dy)
    return origin(top, element)


def origin(design, element):
    if element not in design["components"]:
        raise TableError(f"no component {element} in the DEF")
    _, x, y, _ = design["components"][element]
    return (x, y)


# Pin places of a level from scripts/stage_pins.tcl, in um, by net and
# element: a cell by its name, a pin of a hardened block by block/pin and a
# port of the level by port:name
PIN_COLUMNS = ["net", "instance", "pin", "direction", "x_um", "y_um"]


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != PIN_COLUMNS:
        raise TableError(f"{path}: no header line ({' '.join(PIN_COLUMNS)})")
    by_net = defaultdict(list)
    by_element = defaultdict(list)
    for line in lines[1:]:
        fields = line.split("\t")
        if (len(fields) != len(PIN_COLUMNS) or not all(fields[:3]) or fields[3] not in ("input", "output")
                or not all(re.fullmatch(r"-?\d+\.\d+", value) for value in fields[4:])):
            raise TableError(f"{path}: unparsed line: {line}")
        net, instance, pin, direction = (plain(field) for field in fields[:4])
        place = (direction, float(fields[4]), float(fields[5]))
        if instance == "port":
            elements = [f"port:{pin}"]
        else:
            elements = [instance, f"{instance}/{pin}"]
        for element in elements:
            by_net[(net, element)].append(place)
            by_element[element].append((pin,) + place)
    if not by_net:
        raise TableError(f"{path}: lists no pin")
    return {"path": path, "by_net": by_net, "by_element": by_element}


def pin_place(pins, net, element, direction):
    """Places of an element's pins on a net, the output pin of a driver or the input pins of a load.
    A port is an input of its level where it drives the net."""
    found = pins["by_net"].get((plain(net), plain(element)))
    if not found:
        raise TableError(f"{pins['path']}: no pin of {element} on net {net}")
    if element.startswith("port:"):
        return [(x, y) for _, x, y in found]
    chosen = [(x, y) for pin_direction, x, y in found if pin_direction == direction]
    if not chosen:
        raise TableError(f"{pins['path']}: {element} has no {direction} pin on net {net}")
    return chosen


def segment_figures(key, net_list, cell_list, top, bank, places):
    level = key[2]
    design = top if level == "top" else bank
    layers = Counter()
    edges = defaultdict(list)
    stages = []
    net_stages = {}
    longest_stage = (0.0, "")
    for name, driver, loads in net_list:
        local = name.split("/", 1)[1] if level == "bank" else name
        for layer, length in design["lengths"][local].items():
            layers[layer] += length
        if level == "bank":
            driver = driver.split("/", 1)[1] if driver else "port:" + local
            loads = [load.split("/", 1)[1] for load in loads] or ["port:" + local]
        if not driver:
            raise TableError(f"{' '.join(key)}: net {name} has no driver")
        pins = places[level]
        start = pin_place(pins, local, driver, "output")[0]
        longest = 0.0
        for load in loads:
            distance = max(abs(end[0] - start[0]) + abs(end[1] - start[1])
                           for end in pin_place(pins, local, load, "input"))
            edges[driver].append((load, distance))
            longest = max(longest, distance)
        if loads:
            stages.append(longest)
            net_stages[name] = max(longest, net_stages.get(name, 0.0))
            longest_stage = max(longest_stage, (longest, driver))

    # Longest placed path through the segment's stages
    memo = {}

    def reach(element, depth=0):
        if element in memo:
            return memo[element]
        if depth > 1000:
            raise TableError(f"{' '.join(key)}: loop through {element}")
        memo[element] = max((distance + reach(load, depth + 1) for load, distance in edges.get(element, [])), default=0.0)
        return memo[element]

    longest_path = max((reach(driver) for driver in list(edges)), default=0.0)

    repeaters = [cell for cell in cell_list if cell[2] == "repeater"]
    kinds = Counter()
    for name, _, _ in repeaters:
        leaf = name.rsplit("/", 1)[-1]
        if leaf.startswith("hold"):
            kinds["hold"] += 1
        elif leaf.startswith(("input", "output")):
            kinds["port"] += 1
        else:
            kinds["other"] += 1
    refs = Counter(ref for _, ref, _ in repeaters)
    logic = sum(1 for cell in cell_list if cell[2] == "logic")
    return {
        "nets": len(net_list),
        "layers": layers,
        "repeaters": len(repeaters),
        "kinds": kinds,
        "refs": refs,
        "logic": logic,
        "stages": stages,
        "longest_stage": longest_stage,
        "reach": longest_path,
        "net_stages": net_stages,
    }


# Bank pins against the top: each pin's height in both banks of a pair, and
# its distance from the spine's edge
def pair_pins(top, bank):
    rows = []
    banks = sorted(name for name, item in top["components"].items() if item[0] == "sf_bank")
    if len(banks) % 2 or not banks:
        raise TableError(f"{len(banks)} banks in the top DEF")
    ports = [name for name in bank["pins"] if name not in ("VDD", "VSS")]
    scale = top["scale"]
    for pair in range(len(banks) // 2):
        west, east = f"u_bank{2 * pair}", f"u_bank{2 * pair + 1}"
        west_box = top["components"][west]
        east_box = top["components"][east]
        spine_west = west_box[1] + round(bank["die"][0] / bank["scale"])
        spine_east = east_box[1]
        height_gap = 0.0
        edge_gap = 0.0
        for port in ports:
            west_x, west_y = locate(f"{west}/{port}", "top", top, bank, {})
            east_x, east_y = locate(f"{east}/{port}", "top", top, bank, {})
            height_gap = max(height_gap, abs(west_y - east_y) * scale)
            edge_gap = max(edge_gap, abs(spine_west - west_x) * scale, abs(east_x - spine_east) * scale)
        rows.append((west, west_box[3], east, east_box[3], len(ports), height_gap, edge_gap))
    return rows


# Placed registers at the ends of the buses, by name
STATIONS = [
    ("lookup", "issue register", "u_foot.u_sched.lk_*"),
    ("return", "foot return register", "u_foot.u_result.bus_*"),
    ("recall", "head recall register", "u_head.recall_*"),
    ("completion", "head completion register", "u_head.u_recall.cp_*"),
    ("completion", "foot completion register", "u_foot.completion_*"),
    ("snoop", "snoop output registers", "u_head.u_snoop.snp_*"),
    ("credit", "credit register", "u_head.credit_return*"),
    ("acknowledge", "acknowledge registers", "u_head.ack_*"),
    ("reset", "main reset register", "u_clock_reset.main_reset_q*"),
    ("reset", "shared stage", "u_clock_reset.bank_reset_stage*"),
    ("reset", "bank stages", "u_clock_reset.bank_rst_n*"),
    ("request", "port registers", "u_foot.u_port.port_*"),
    ("result", "result register", "u_foot.u_result.rsp_*"),
]


def station_rows(top):
    rows = []
    scale = top["scale"]
    for bus, name, pattern in STATIONS:
        places = [(x, y) for cell, (master, x, y, _) in top["components"].items()
                  if fnmatch.fnmatchcase(cell, pattern) and re.match(r"(S?DF|DFF)", master)]
        if not places:
            raise TableError(f"no register matches {pattern} in the top DEF")
        xs = [x * scale for x, _ in places]
        ys = [y * scale for _, y in places]
        rows.append((bus, name, pattern, len(places), min(xs), max(xs), min(ys), max(ys)))
    return rows


def reset_stage_rows(top, pins):
    rows = []
    for index in range(8):
        name = f"u_clock_reset.bank_rst_n[{index}]"
        found = [cell for cell in top["components"] if cell.startswith(name)]
        if len(found) != 1:
            raise TableError(f"{len(found)} registers named {name} in the top DEF")
        outputs = [(x, y) for _, direction, x, y in pins["by_element"].get(found[0], []) if direction == "output"]
        bank_pin = [(x, y) for _, _, x, y in pins["by_element"].get(f"u_bank{index}/rst_n", [])]
        if len(outputs) != 1 or len(bank_pin) != 1:
            raise TableError(f"{pins['path']}: {len(outputs)} output pins of {found[0]} and "
                             f"{len(bank_pin)} places of u_bank{index}/rst_n")
        (x, y), (pin_x, pin_y) = outputs[0], bank_pin[0]
        rows.append((f"u_bank{index}", abs(x - pin_x) + abs(y - pin_y)))
    return rows


def feedthroughs(path):
    count = 0
    in_nets = False
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets and line.lstrip().startswith("- ") and line.count("( PIN ") > 1:
            count += 1
    return count


# Built figures of one planned bus over its segments at the top level. Nets
# that the per-bank segments share count once. The layer shares cover only
# the traced nets that the flow lists as long runs.
def plan_row(bus, planned, keys, nets, cells, figures, slacks, top, layer_share, long_nets, prefixes):
    counted = set()
    repeaters = {}
    for key in keys:
        for name, _, _ in nets[key]:
            counted.add(name)
        for cell, ref, kind in cells[key]:
            if kind == "repeater":
                repeaters[cell] = ref
    measured = sorted(name for name in counted if plain(name) in long_nets)
    elsewhere = sum(1 for name in measured if bus not in long_nets[plain(name)])
    layers = Counter()
    for name in measured:
        layers.update(top["lengths"][name])
    total = sum(layers.values())
    run_layers = set(planned["layers"])
    planned_layers = run_layers | set(planned["entry_layers"])
    if not total:
        raise TableError(f"{bus}: no routed net of the bus is in the long-run list")
    share = 100 * sum(length for layer, length in layers.items() if layer in planned_layers) / total
    run_share = 100 * sum(length for layer, length in layers.items() if layer in run_layers) / total
    stage, driver, segment = max(figures[key]["longest_stage"] + (key[1],) for key in keys)

    prefix = planned["repeater_prefix"]
    ours = Counter(ref for cell, ref in repeaters.items() if prefix and cell.startswith(prefix))
    others = Counter(ref for cell, ref in repeaters.items() if not (prefix and cell.startswith(prefix)))
    foreign = Counter(owner for cell in repeaters for owner, owner_prefix in prefixes.items()
                      if owner != bus and cell.startswith(owner_prefix))

    def worst(corner, column):
        timed = [(float(slacks[(bus, key[1])][corner][column]), key[1]) for key in keys
                 if (bus, key[1]) in slacks and slacks[(bus, key[1])][corner][column] != "untimed"]
        return f"{min(timed)[0]:.1f} ({min(timed)[1]})" if timed else "--"

    departures = []
    stage_text = f"{stage:.1f}"
    if stage > planned["spacing_um"]:
        stage_text = f"**{stage_text}**"
        departures.append(f"longest stage {stage:.1f} um, driven by ``{driver}`` in segment {segment}, "
                          f"against {planned['spacing_um']:g} um")
    share_text = f"{share:.0f}%"
    if share < layer_share:
        share_text = f"**{share_text}**"
        departures.append(f"{share:.0f}% of the routed length of its {len(measured)} long-run nets on "
                          f"{' '.join(sorted(planned_layers, key=lambda layer: int(layer[1:])))}, below {layer_share:g}%")
    ours_text = f"{sum(ours.values())}" + (f": {cells_text(ours)}" if ours else "")
    if not prefix:
        ours_text = "no prefix planned"
    elif not ours:
        ours_text = f"**{ours_text}**"
        departures.append(f"no repeater named ``{prefix}*``")
    elif set(ours) != {planned["cell"]}:
        ours_text = f"**{ours_text}**"
        strays = sorted(set(ours) - {planned["cell"]})
        departures.append(f"planned repeaters of {', '.join(short(ref) for ref in strays)} "
                          f"where {short(planned['cell'])} is planned")
    for station in planned["stations"]:
        if station not in top["components"]:
            departures.append(f"station ``{station}`` is not in the top's DEF")
    others_text = f"{sum(others.values())}" + (f": {cells_text(others)}" if others else "")
    row = [
        bus,
        names_text(planned["stations"]),
        f"{' '.join(planned['layers'])} / {' '.join(planned['entry_layers']) or 'none'}",
        f"{short(planned['cell'])}, {planned['spacing_um']:g}",
        planned["feedthrough"],
        stage_text,
        f"{len(measured)}, {number(total)}",
        share_text,
        f"{run_share:.0f}%",
        ours_text,
        others_text,
        worst("slow", 0),
        worst("fast", 1),
    ]
    return {
        "row": row,
        "departures": departures,
        "found": sum(ours.values()),
        "foreign": foreign,
        "measured": len(measured),
        "elsewhere": elsewhere,
        "length": total,
        "share": share,
        "run_share": run_share,
    }


# Table text
def short(ref):
    return ref.replace("_ASAP7_75t", "")


def names_text(names):
    if not names:
        return "none"
    groups = defaultdict(list)
    for name in names:
        name = name.split("$", 1)[0]
        match = re.fullmatch(r"(.*)\[(\d+)\](.*)", name)
        if match:
            groups[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            groups[(name, None)] = []
    parts = []
    for (head, tail), indices in groups.items():
        if tail is None:
            parts.append(f"``{head}``")
        elif indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 1:
            parts.append(f"``{head}[{indices[0]}:{indices[-1]}]{tail}``")
        else:
            parts.append(", ".join(f"``{head}[{index}]{tail}``" for index in indices))
    return ", ".join(parts)


def number(value):
    return f"{value:,.0f}"


def layer_text(layers):
    total = sum(layers.values())
    if total <= 0:
        return "none"
    parts = [f"{layer} {100 * length / total:.0f}%" for layer, length in
             sorted(layers.items(), key=lambda item: int(item[0][1:])) if length / total >= 0.005]
    return ", ".join(parts)


def cells_text(refs):
    if not refs:
        return "none"
    return ", ".join(f"{count} {short(ref)}" for ref, count in refs.most_common(3)) + \
        (", others" if len(refs) > 3 else "")


def kinds_text(figures):
    if not figures["repeaters"]:
        return "0"
    kinds = figures["kinds"]
    return f"{figures['repeaters']} ({kinds['other']} wire, {kinds['hold']} hold, {kinds['port']} port)"


def slack(value):
    return "--" if value == "untimed" else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="bus plan file")
    parser.add_argument("--check-plan", action="store_true", help="read the plan file alone and stop")
    parser.add_argument("--reports", nargs="+")
    parser.add_argument("--wires", nargs="+")
    parser.add_argument("--top-def")
    parser.add_argument("--bank-def")
    parser.add_argument("--top-pins", help="pin places of the top, from scripts/stage_pins.tcl")
    parser.add_argument("--bank-pins", help="pin places of the bank, from scripts/stage_pins.tcl")
    parser.add_argument("--source", help="layout runs and commit, for the first line")
    parser.add_argument("--out")
    parser.add_argument("--plan-out", help="plan against built figures")
    parser.add_argument("--layer-share", type=float,
                        help="least share of a bus's routed length on its planned layers, percent")
    parser.add_argument("--repeaters", help="repeater table of the placement")
    parser.add_argument("--long-nets", help="long-run nets of the flow, with their buses and layer ranges")
    parser.add_argument("--stage-nets", help="stage list of the ECO's length step, from the final database")
    arguments = parser.parse_args()
    plan = read_plan(arguments.plan)
    if arguments.check_plan:
        print(f"bus_table: {len(plan)} buses planned in {arguments.plan}")
        if arguments.long_nets:
            _, listed = read_long_nets(arguments.long_nets)
            print(f"bus_table: {sum(listed.values())} long-run nets in {arguments.long_nets}, "
                  + ", ".join(f"{bus} {count}" for bus, count in sorted(listed.items())))
        return
    for option in ("reports", "wires", "top_def", "bank_def", "top_pins", "bank_pins", "source", "out", "plan_out", "layer_share",
                   "repeaters", "long_nets", "stage_nets"):
        if getattr(arguments, option) is None:
            parser.error(f"--{option.replace('_', '-')} is required")
    table_counts = read_repeater_table(arguments.repeaters, plan)
    long_nets, listed = read_long_nets(arguments.long_nets)
    stage_nets = read_stage_nets(arguments.stage_nets)

    # Slack by segment, corner and mode
    slacks = defaultdict(dict)
    order = []
    for path in arguments.reports:
        corner, mode, rows = read_report(path)
        for key, row in rows.items():
            if corner in slacks[key]:
                raise TableError(f"{path}: {' '.join(key)} at {corner} twice")
            slacks[key][corner] = row
            if key not in order:
                order.append(key)
    for key in order:
        missing = {"slow", "fast"} - set(slacks[key])
        if missing:
            raise TableError(f"{' '.join(key)}: no report at {', '.join(sorted(missing))}")

    segments, nets, cells = {}, defaultdict(list), defaultdict(list)
    for path in arguments.wires:
        found, found_nets, found_cells = read_wires(path)
        segments.update(found)
        for key in found:
            nets[key] = found_nets[key]
            cells[key] = found_cells[key]
    for bus, name in order:
        if (bus, name, "top") not in segments:
            raise TableError(f"{bus} {name}: no traced wires")
    for bus in plan:
        if not any(key[0] == bus for key in order):
            raise TableError(f"{arguments.plan}: {bus} is planned but no segment of it was measured")

    top_wanted = {name for key, net_list in nets.items() if key[2] == "top" for name, _, _ in net_list}
    bank_wanted = {name.split("/", 1)[1] for key, net_list in nets.items() if key[2] == "bank" for name, _, _ in net_list}
    top = read_def(arguments.top_def, top_wanted)
    bank = read_def(arguments.bank_def, bank_wanted)

    places = {"top": read_pins(arguments.top_pins), "bank": read_pins(arguments.bank_pins)}
    figures = {key: segment_figures(key, nets[key], cells[key], top, bank, places) for key in segments}

    out = []
    out.append(f".. Generated by scripts/bus_table.py (make bus-plan) from the reports of scripts/bus_slack.tcl, "
               f"the final DEFs and the pin places of the final databases, {arguments.source}. Do not edit.")
    out.append("")
    out.append(".. list-table:: Routed slack per segment in ps, flat over both levels with extracted wires, "
               "func mode (scan_en in impl)")
    out.append("   :header-rows: 1")
    out.append("   :widths: 12 26 9 9 9 9 26")
    out.append("")
    out.append("   * - bus")
    out.append("     - segment")
    out.append("     - setup, slow")
    out.append("     - hold, fast")
    out.append("     - setup, fast")
    out.append("     - hold, slow")
    out.append("     - worst path, slow (setup, or hold where setup is not timed)")
    for key in order:
        slow = slacks[key]["slow"]
        fast = slacks[key]["fast"]
        path = slow[2] if slow[2] != "-" else slow[3]
        out.append(f"   * - {key[0]}")
        out.append(f"     - {key[1]}")
        out.append(f"     - {slack(slow[0])}")
        out.append(f"     - {slack(fast[1])}")
        out.append(f"     - {slack(fast[0])}")
        out.append(f"     - {slack(slow[1])}")
        out.append(f"     - ``{path}``")
    out.append("")
    out.append(".. list-table:: Routed wires and repeaters per segment")
    out.append("   :header-rows: 1")
    out.append("   :widths: 10 20 6 6 8 18 14 14 8 8")
    out.append("")
    out.append("   * - bus")
    out.append("     - segment")
    out.append("     - level")
    out.append("     - nets")
    out.append("     - wire, um")
    out.append("     - layers, share of length")
    out.append("     - repeaters")
    out.append("     - repeater cells")
    out.append("     - stage, mean / longest, um")
    out.append("     - reach, um")
    # Segments traced but not timed, such as the planned branches off a bus,
    # follow the timed ones of their bus
    keys = []
    for bus, name in order:
        keys.append((bus, name, "top"))
        if not any(later[0] == bus for later in order[order.index((bus, name)) + 1:]):
            keys.extend(key for key in segments if key[0] == bus and key[2] == "top" and key[:2] not in slacks)
    keys.extend(key for key in segments if key[2] == "bank")
    for key in keys:
        item = figures[key]
        stages = item["stages"]
        mean = sum(stages) / len(stages) if stages else 0.0
        out.append(f"   * - {key[0]}")
        out.append(f"     - {key[1]}")
        out.append(f"     - {key[2]}")
        out.append(f"     - {item['nets']}")
        out.append(f"     - {number(sum(item['layers'].values()))}")
        out.append(f"     - {layer_text(item['layers'])}")
        out.append(f"     - {kinds_text(item)}" + (f", {item['logic']} gates" if item["logic"] else ""))
        out.append(f"     - {cells_text(item['refs'])}")
        out.append(f"     - {mean:.1f} / {max(stages, default=0.0):.1f}")
        out.append(f"     - {item['reach']:.1f}")
    out.append("")
    out.append(".. list-table:: Signal pins of each bank pair in the top's final DEF")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - west bank")
    out.append("     - east bank")
    out.append("     - pins")
    out.append("     - largest height difference of one pin, um")
    out.append("     - largest distance from the spine's edge, um")
    for west, west_orient, east, east_orient, count, height_gap, edge_gap in pair_pins(top, bank):
        out.append(f"   * - {west} ({west_orient})")
        out.append(f"     - {east} ({east_orient})")
        out.append(f"     - {count}")
        out.append(f"     - {height_gap:.3f}")
        out.append(f"     - {edge_gap:.3f}")
    out.append("")
    out.append(".. list-table:: Placed registers at the ends of the buses, lower left corners in um")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - bus")
    out.append("     - registers")
    out.append("     - names")
    out.append("     - count")
    out.append("     - x")
    out.append("     - y")
    for bus, name, pattern, count, x_low, x_high, y_low, y_high in station_rows(top):
        out.append(f"   * - {bus}")
        out.append(f"     - {name}")
        out.append(f"     - ``{pattern}``")
        out.append(f"     - {count}")
        out.append(f"     - {x_low:.1f} to {x_high:.1f}")
        out.append(f"     - {y_low:.1f} to {y_high:.1f}")
    out.append("")
    out.append(".. list-table:: Distance from the output pin of each bank's last reset stage to the bank's ``rst_n`` "
               "pin, um")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - bank")
    out.append("     - distance")
    for bank_name, distance in reset_stage_rows(top, places["top"]):
        out.append(f"   * - {bank_name}")
        out.append(f"     - {distance:.1f}")
    out.append("")
    through = feedthroughs(arguments.bank_def)
    signal_pins = len([name for name in bank["pins"] if name not in ("VDD", "VSS")])
    out.append(f"The bank's final DEF has {signal_pins} signal pins and {through} nets that join two of its pins "
               f"(feedthroughs).")
    out.append("")

    # Plan against the built figures
    plan_out = []
    plan_out.append(f".. Generated by scripts/bus_table.py (make bus-plan) from {arguments.plan}, the reports of "
                    f"scripts/bus_slack.tcl, the final DEFs and the pin places of the final databases, {arguments.source}. "
                    f"Do not edit.")
    plan_out.append("")
    plan_out.append(".. list-table:: Plan and built figures of each long bus, top level, departures in bold")
    plan_out.append("   :header-rows: 1")
    plan_out.append("   :widths: 7 8 8 8 6 6 9 6 6 9 13 8 8")
    plan_out.append("")
    headings = ["bus", "planned stations", "planned layers, run / entry", "planned repeater, spacing in um",
                "planned feedthrough pins", "longest stage, um", "long-run nets traced, routed um",
                "share on run and entry layers", "share on run layers", "planned repeaters found",
                "other buffers and inverters", "worst setup, slow, ps (segment)", "worst hold, fast, ps (segment)"]
    plan_out.append(f"   * - {headings[0]}")
    plan_out.extend(f"     - {heading}" for heading in headings[1:])
    prefixes = {bus: planned["repeater_prefix"] for bus, planned in plan.items() if planned["repeater_prefix"]}
    departures = []
    results = {}
    for bus, planned in plan.items():
        bus_keys = [key for key in keys if key[0] == bus and key[2] == "top"]
        result = plan_row(bus, planned, bus_keys, nets, cells, figures, slacks, top, arguments.layer_share,
                          long_nets, prefixes)
        results[bus] = result
        plan_out.append(f"   * - {result['row'][0]}")
        plan_out.extend(f"     - {cell}" for cell in result["row"][1:])
        departures.extend(f"{bus}: {text}" for text in result["departures"])
    # The nets that the ECO's length step kept within its limit against the
    # measured ones: every traced net of a planned bus must be on its list,
    # and no measured stage may be longer than the list's reach of its net
    unlisted = []
    for key in keys:
        if key[2] != "top" or key[0] not in plan:
            continue
        for name, stage in figures[key]["net_stages"].items():
            entry = stage_nets.get(plain(name))
            if entry is None:
                unlisted.append((stage, name, key[0]))
            elif stage > entry[1] + 0.05:
                raise TableError(f"{arguments.stage_nets}: {name} reaches {entry[1]:.1f} um there and its "
                                 f"stage on {key[0]} {key[1]} measures {stage:.1f} um here")
    if unlisted:
        stage, name, bus = max(unlisted)
        departures.append(f"stages: {len(set(item[1] for item in unlisted))} traced nets of the planned buses are "
                          f"not on the length step's stage list, the longest {name} ({bus}, {stage:.1f} um)")
    if through and any(planned["feedthrough"] == "none" for planned in plan.values()):
        departures.append(f"bank: {through} nets of the bank's final DEF join two of its pins")
    plan_out.append("")
    if departures:
        plan_out.append("Departures from the plan:")
        plan_out.append("")
        plan_out.extend(f"- {text}" for text in departures)
    else:
        plan_out.append("No built figure departs from the plan.")
    plan_out.append("")

    # Long-run nets behind the shares
    absent = sorted(name for name in long_nets if name not in top["names"])
    plan_out.append(".. list-table:: Long-run nets of the flow's list on each planned bus")
    plan_out.append("   :header-rows: 1")
    plan_out.append("")
    plan_out.append("   * - bus")
    plan_out.append("     - listed for the bus")
    plan_out.append("     - traced on the bus and listed")
    plan_out.append("     - of those, listed for another bus")
    plan_out.append("     - routed length, um")
    for bus, result in results.items():
        plan_out.append(f"   * - {bus}")
        plan_out.append(f"     - {listed[bus]}")
        plan_out.append(f"     - {result['measured']}")
        plan_out.append(f"     - {result['elsewhere']}")
        plan_out.append(f"     - {number(result['length'])}")
    plan_out.append("")
    reach, widest = max((entry[1], name) for name, entry in stage_nets.items())
    missing = len(set(item[1] for item in unlisted))
    coverage = "every traced net of a planned bus is on it" if not missing else f"{missing} traced nets are not on it"
    plan_out.append(f"The length step's stage list, written again from the top's final database, names "
                    f"{len(stage_nets)} nets of the planned buses; {coverage}. Its longest reach is "
                    f"{reach:.1f} um (``{widest}``, {stage_nets[widest][0]}).")
    plan_out.append("")
    plan_out.append(f"The list names {len(long_nets)} nets, of which {len(absent) or 'none'} "
                    f"{'is' if len(absent) == 1 else 'are'} missing from the top's final DEF.")
    plan_out.append("")

    # Planned repeaters against the placement's table
    mismatches = []
    for bus, result in results.items():
        print(f"bus_table: {bus}: {result['measured']} traced long-run nets ({listed[bus]} listed for the bus), "
              f"{number(result['length'])} um, {result['share']:.0f}% on run and entry layers, "
              f"{result['run_share']:.0f}% on run layers; planned repeaters {result['found']} found, "
              f"{table_counts[bus]} in the repeater table")
        if result["found"] != table_counts[bus]:
            mismatches.append(f"{bus} has {result['found']} planned repeaters on its segments and "
                              f"{table_counts[bus]} in {arguments.repeaters}")
        for owner, count in sorted(result["foreign"].items()):
            mismatches.append(f"{bus} has {count} planned repeaters of {owner} on its segments")
    print(f"bus_table: {len(absent)} of {len(long_nets)} long-run nets are not in {arguments.top_def}"
          + (f", first {absent[0]}" if absent else ""))
    if mismatches:
        raise TableError("; ".join(mismatches))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    with open(arguments.plan_out, "w") as handle:
        handle.write("\n".join(plan_out))
    print(f"bus_table: {len(order)} timed segments, {len(keys)} wire rows, written to {arguments.out}")
    print(f"bus_table: {len(plan)} planned buses, {len(departures)} departures, written to {arguments.plan_out}")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    try:
        main()
    except TableError as error:
        print(f"bus_table: {error}", file=sys.stderr)
        sys.exit(1)
