#!/usr/bin/env python3
"""Grouped power of one or two sign-off runs of a level, as a reStructuredText list-table."""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SRAM_CELL = re.compile(r"^fakeram_")
REGFILE_CELL = re.compile(r"^fakeregfile_")
TOLERANCE_MW = 0.1


class Failure(Exception):
    pass


# Liberty reading

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position, kind, arguments):
    group = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token in ("\n", ";", ","):
            position += 1
            continue
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        if position >= len(tokens):
            break
        if tokens[position] == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            group["attrs"][name] = " ".join(value)
        elif tokens[position] == "(":
            position += 1
            values = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] not in ("\n", ","):
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            look = position
            while look < len(tokens) and tokens[look] == "\n":
                look += 1
            if look < len(tokens) and tokens[look] == "{":
                child, position = liberty_group(tokens, look + 1, name, values)
                group["groups"].append(child)
            else:
                group["complex"].setdefault(name, []).append(values)
        else:
            raise Failure(f"Liberty: unexpected '{tokens[position]}' after '{name}'")
    raise Failure(f"Liberty: group {kind}({','.join(arguments)}) is not closed")


def read_liberty(path):
    tokens = liberty_tokens(path.read_text())
    start = next((index for index, token in enumerate(tokens) if token not in ("\n",)), None)
    if start is None or tokens[start] != "library":
        raise Failure(f"{path}: no library group")
    library, _ = liberty_group(tokens, tokens.index("{", start) + 1, "library", [])
    return library


def energy_scale(library, path):
    volts = re.fullmatch(r"([\d.eE+-]+)\s*(m?V)", library["attrs"].get("voltage_unit", "").strip())
    load = library["complex"].get("capacitive_load_unit")
    if not volts or not load or len(load[0]) != 2:
        raise Failure(f"{path}: voltage_unit or capacitive_load_unit missing, so energies have no unit")
    volt = float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)
    farads = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}.get(load[0][1].lower())
    if farads is None:
        raise Failure(f"{path}: capacitive_load_unit {load[0][1]} not known")
    # Table energies are in volt unit squared times capacitance unit, as the timer reads them.
    return volt * volt * float(load[0][0]) * farads


def flat_table(group, pin, path):
    values = [float(value) for row in group["complex"].get("values", []) for text in row
              for value in text.replace(",", " ").split()]
    if not values:
        raise Failure(f"{path}: pin {pin} has a {group['kind']} table without values")
    if max(values) - min(values) > 1e-9 * max(1.0, abs(max(values))):
        raise Failure(f"{path}: the {group['kind']} of clock pin {pin} depends on slew, "
                      "and the split has no slew to look it up with")
    return values[0]


def clock_pins(path):
    """Per macro cell, its clock pins and their mean energy per edge in joules."""
    library = read_liberty(path)
    scale = energy_scale(library, path)
    cells = {}
    for cell in (group for group in library["groups"] if group["kind"] == "cell"):
        pins = {}
        for pin in (group for group in cell["groups"] if group["kind"] == "pin"):
            if pin["attrs"].get("clock", "").lower() != "true":
                continue
            name = pin["args"][0]
            energy = 0.0
            for power in (group for group in pin["groups"] if group["kind"] == "internal_power"):
                if "when" in power["attrs"]:
                    raise Failure(f"{path}: clock pin {name} has a 'when' on its internal power")
                tables = {group["kind"]: flat_table(group, name, path) for group in power["groups"]
                          if group["kind"] in ("rise_power", "fall_power")}
                # The timer averages the rise and fall energies and multiplies by the toggle rate.
                energy += (tables.get("rise_power", 0.0) + tables.get("fall_power", 0.0)) / 2 * scale
            pins[name] = energy
        cells[cell["args"][0]] = pins
    return cells


# Run folder

def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def read_instances(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: columns are {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power column is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: a power column is not finite")
            if abs(internal + switching + leakage - total) > 1e-6 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: total_w is not the sum of the other three")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in need(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no pin activity found")
    return activity


def power_libraries(run):
    script = need(run / "power" / "power.tcl").read_text()
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        raise Failure(f"{run}/power/power.tcl: no list of Liberty files")
    names = [Path(name).name for name in re.findall(r'"([^"]+)"', match.group(1))]
    macros = [run / "power" / name for name in names if re.fullmatch(r"macro\d+\.lib", name)]
    for path in macros:
        need(path)
    log = need(run / "power" / "power.log").read_text()
    if "SCRIPT FINISHED" not in log or re.search(r"^(Error|NO LIBERTY)", log, re.M):
        raise Failure(f"{run}/power/power.log: the power run did not finish cleanly")
    return macros


def main_clock(run, activity):
    sdc = need(run / "power" / "mode.sdc").read_text()
    clocks = re.findall(r"create_clock -name (\S+) -period (\S+) \[get_ports \{?([^}\]]+)\}?\]", sdc)
    if not clocks:
        raise Failure(f"{run}/power/mode.sdc: no clock on a port")
    name, period, port = min(clocks, key=lambda clock: float(clock[1]))
    if port.strip() not in activity:
        raise Failure(f"{run}: clock port {port} has no activity")
    density = activity[port.strip()][0]
    return name, float(period), density / 2


def read_report(run):
    report = json.loads(need(run / "report.json").read_text())
    check = report.get("checks", {}).get("power", {})
    figures = {name: (value["value"] if isinstance(value, dict) else value)
               for name, value in check.get("figures", {}).items()}
    figures.update({name: value for name, value in report.get("figures", {}).items()
                    if name.endswith("power_mw")})
    if "power_mw" not in figures:
        raise Failure(f"{run}/report.json: no power_mw figure")
    own_runs = {}
    for note in check.get("notes", []):
        match = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            own_runs[match.group(1)] = float(match.group(2))
    return figures, own_runs


def added_power(level, limits):
    path = Path(limits) if limits else ROOT / "signoff" / f"{level}.limits.toml"
    with open(need(path), "rb") as handle:
        table = tomllib.load(handle)
    macro_mw = table.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict):
        raise Failure(f"{path}: no power.macro_mw table")
    return {str(name): float(value) for name, value in macro_mw.items()}, path


# Grouping

def analyse(run, level, limits):
    run = Path(run)
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    figures, own_runs = read_report(run)
    macro_mw, limits_path = added_power(level, limits)

    macro_cells = {}
    for path in power_libraries(run):
        for cell, pins in clock_pins(path).items():
            macro_cells[cell] = (pins, path.name)
    unannotated = set()
    if (run / "power" / "unannotated.txt").is_file():
        unannotated = {line.strip() for line in open(run / "power" / "unannotated.txt") if line.strip()}

    groups = dict.fromkeys(["clock_pins", "regfile_clock_pins", "access", "added", "regfiles",
                            "blocks", "clock_tree", "sequential", "combinational", "leakage"], 0.0)
    counts = {}
    leakages = {}
    sram_pins = []
    split_internal = 0.0
    hard_blocks = []
    block_instances = []
    notes = []
    unclassified = []
    for instance, cell, internal, switching, leakage in rows:
        groups["leakage"] += leakage
        leaf = instance.split(".")[-1]
        base = STANDARD_CELL.sub("", cell)
        if cell in macro_cells:
            pins, library = macro_cells[cell]
            if SRAM_CELL.match(cell) or REGFILE_CELL.match(cell):
                clock = 0.0
                for pin, energy in pins.items():
                    name = f"{instance}.{pin}"
                    if name not in activity or name in unannotated:
                        raise Failure(f"{run}: clock pin {name} has no activity")
                    clock += energy * activity[name][0] * 1e3
                if clock > internal * (1 + 1e-6) + 1e-9:
                    raise Failure(f"{run}: clock pins of {instance} take {clock:.4f} mW, "
                                  f"more than its internal power of {internal:.4f} mW")
                groups["clock_pins"] += clock
                split_internal += internal
                if SRAM_CELL.match(cell):
                    kind = "sram"
                    groups["access"] += internal + switching - clock
                    ce = activity.get(f"{instance}.ce_in")
                    if ce is None:
                        raise Failure(f"{run}: {instance}.ce_in has no activity")
                    sram_pins.append((instance, cell, ce[1], pins, clock))
                else:
                    kind = "regfile"
                    groups["regfile_clock_pins"] += clock
                    groups["regfiles"] += internal + switching - clock
                groups["added"] += macro_mw.get(cell, 0.0)
            elif cell in own_runs or cell in macro_mw:
                kind = "block"
                groups["blocks"] += internal + switching
                hard_blocks.append(cell)
                block_instances.append(instance)
            else:
                unclassified.append(f"{instance} ({cell}, from {library})")
                continue
        elif STANDARD_CELL.search(cell):
            if CLOCK_GATE_CELL.match(base) or CLOCK_TREE_NAME.match(leaf):
                kind = "clock_tree"
            elif SEQUENTIAL_CELL.match(base):
                kind = "sequential"
            else:
                kind = "combinational"
            groups[kind] += internal + switching
        else:
            unclassified.append(f"{instance} ({cell})")
            continue
        counts[kind] = counts.get(kind, 0) + 1
        leakages[kind] = leakages.get(kind, 0.0) + leakage

    if unclassified:
        raise Failure(f"{run}: {len(unclassified)} instances unclassified, such as "
                      + ", ".join(unclassified[:5]))

    # Hardened blocks
    if hard_blocks:
        stated = {cell: macro_mw.get(cell, own_runs.get(cell)) for cell in set(hard_blocks)}
        liberty_macros = sum(internal + switching + leakage for _, cell, internal, switching, leakage in rows
                             if cell in macro_cells)
        if any(cell in macro_mw for cell in stated):
            notes.append("hardened blocks add their power.macro_mw")
        elif "macro_power_mw" in figures and len(stated) == 1:
            cell = next(iter(stated))
            each = (figures["macro_power_mw"] - liberty_macros - groups["added"]) / len(hard_blocks)
            if abs(each - stated[cell]) > 0.005 + 1e-6:
                raise Failure(f"{run}: macro_power_mw gives {each:.4f} mW for each {cell}, "
                              f"the report's note {stated[cell]:.2f} mW")
            stated[cell] = each
            notes.append(f"each {cell} adds {each:.4f} mW, from macro_power_mw less the Liberty macros "
                         f"and the added macro power (the report's note says {own_runs[cell]:.2f} mW)")
        else:
            notes.append("hardened blocks add the rounded figure of the report's note")
        groups["blocks"] += sum(stated[cell] for cell in hard_blocks)

    total = sum(value for name, value in groups.items() if name != "regfile_clock_pins")
    figure = figures["power_mw"]
    if abs(total - figure) > TOLERANCE_MW:
        raise Failure(f"{run}: the groups add up to {total:.3f} mW, the run's power_mw is {figure:.3f} mW")

    # Clock
    clock_name, period, frequency = main_clock(run, activity)
    notes.append(f"clock {clock_name}: SDC period {period:.5f} ns, workload toggle rate gives "
                 f"{1e9 / frequency:.5f} ns ({frequency / 1e6:.2f} MHz)")
    used = {row[1] for row in rows}
    for cell, (pins, library) in sorted(macro_cells.items()):
        if cell in used and (SRAM_CELL.match(cell) or REGFILE_CELL.match(cell)):
            pin_text = ", ".join(f"{pin} {energy * 1e12:.4f} pJ" for pin, energy in pins.items())
            notes.append(f"{cell} ({library}): mean clock-pin energy per edge {pin_text}, "
                         f"times each pin's toggle rate from activity.tcl")
    if split_internal:
        notes.append(f"clock pins {groups['clock_pins']:.4f} mW of the macros' internal {split_internal:.4f} mW, "
                     "and within each instance's own")
    notes.append(f"added macro power from {limits_path}: "
                 + ", ".join(f"{cell} {value} mW" for cell, value in macro_mw.items()))
    notes.append("classes: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # Cross-check of the classes against the sign-off's own groups, which hold leakage too
    for kind, figure_name in (("clock_tree", "clock_power_mw"), ("sequential", "sequential_power_mw")):
        if figure_name in figures:
            mine = groups[kind] + leakages.get(kind, 0.0)
            verdict = "agrees" if abs(mine - figures[figure_name]) < 0.01 else "DIFFERS"
            notes.append(f"{kind} with its leakage {mine:.4f} mW, the report's {figure_name} "
                         f"{figures[figure_name]:.4f} mW: {verdict}")

    enables = []
    for instance, cell, duty, pins, clock in sram_pins:
        gated = sum(energy * 2 * frequency * duty for energy in pins.values()) * 1e3
        enables.append((instance, duty, clock, gated))
    # Lookup duty of each bank at the top, the read duty of every macro in it
    lookups = []
    for block in sorted(block_instances):
        pin = f"{block}.lk_valid"
        if pin not in activity:
            raise Failure(f"{run}: no activity for {pin}")
        lookups.append((block, activity[pin][1]))
    return {"run": run, "groups": groups, "total": total, "figure": figure, "notes": notes,
            "enables": enables, "blocks": sorted(set(hard_blocks)), "counts": counts, "lookups": lookups}


# Table

GROUP_ROWS = [
    ("clock_pins", "Macro clock pins", None),
    ("regfile_clock_pins", "Of these, register-file clock pins", "regfile"),
    ("access", "Macro access, less the clock pins", "sram"),
    ("added", "Added macro power of the specification", None),
    ("regfiles", "Register files, less the clock pins", "regfile"),
    ("blocks", "Banks, at the power of their own runs", "block"),
    ("clock_tree", "Clock tree (buffers and gates)", None),
    ("sequential", "Flip-flops and latches", None),
    ("combinational", "Combinational cells", None),
    ("leakage", "Leakage, all cells and macros", None),
]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def render(results, labels):
    sources = " and ".join(str(result["run"]) for result in results)
    lines = [f".. generated by scripts/power_groups.py from {sources}", ""]
    rows = []
    for key, label, needs in GROUP_ROWS:
        if needs and not any(result["counts"].get(needs) for result in results):
            continue
        rows.append([label] + [f"{result['groups'][key]:.2f}" for result in results])
    rows.append(["**Total**"] + [f"**{result['total']:.2f}**" for result in results])
    rows.append(["Sign-off power figure"] + [f"{result['figure']:.2f}" for result in results])
    lines += list_table("Power on the workload run", ["Group"] + [f"{label} (mW)" for label in labels], rows)

    instances = sorted({enable[0] for result in results for enable in result["enables"]})
    if instances:
        by_run = [{enable[0]: enable for enable in result["enables"]} for result in results]
        rows = []
        for instance in instances:
            rows.append([f"``{instance}``"] + [f"{run[instance][1]:.3f}" if instance in run else "--"
                                                for run in by_run])
        rows.append(["Mean"] + [
            f"{sum(e[1] for e in result['enables']) / len(result['enables']):.3f}"
            if result["enables"] else "--" for result in results])
        rows.append(["Macro clock pins as run (mW)"] + [
            f"{sum(e[2] for e in result['enables']):.2f}" for result in results])
        rows.append(["Macro clock pins gated at this duty, Liberty estimate (mW)"] + [
            f"{sum(e[3] for e in result['enables']):.2f}" for result in results])
        lines += [""] + list_table("Macro enable duty (fraction of cycles with ce_in high)",
                                   ["Macro"] + labels, rows)
    blocks = sorted({lookup[0] for result in results for lookup in result["lookups"]})
    if blocks:
        by_run = [dict(result["lookups"]) for result in results]
        rows = [[f"``{block}``"] + [f"{run[block]:.3f}" if block in run else "--" for run in by_run]
                for block in blocks]
        lines += [""] + list_table("Lookup duty of each bank (fraction of cycles with lk_valid high)",
                                   ["Bank"] + labels, rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="sf_bank or cunene_sf")
    parser.add_argument("--before", required=True, help="sign-off run folder")
    parser.add_argument("--after", help="second sign-off run folder")
    parser.add_argument("--limits", help="limits file (default: signoff/LEVEL.limits.toml)")
    parser.add_argument("--out", help="reStructuredText fragment (default: standard output)")
    args = parser.parse_args()

    runs = [args.before] + ([args.after] if args.after else [])
    labels = ["Before", "After"] if args.after else ["Run"]
    try:
        results = [analyse(run, args.level, args.limits) for run in runs]
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_groups: FAIL: {error}", file=sys.stderr)
        return 1

    for result in results:
        print(f"{result['run']}:", file=sys.stderr)
        for note in result["notes"]:
            print(f"  {note}", file=sys.stderr)
        for instance, duty, clock, gated in result["enables"]:
            print(f"  {instance}: ce_in duty {duty:.4f}, clock pins {clock:.4f} mW as run, "
                  f"{gated:.4f} mW if gated", file=sys.stderr)
        print(f"  total {result['total']:.4f} mW, power_mw {result['figure']:.4f} mW: within "
              f"{TOLERANCE_MW} mW", file=sys.stderr)

    text = render(results, labels)
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
