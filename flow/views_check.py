#!/usr/bin/env python3
"""Checks of the hand-off views against the block's netlist."""

import argparse
import csv
import re
import statistics
import sys


class Failure(Exception):
    pass


def netlist_ports(path, top):
    """Bit names of the top module's ports, by direction."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise Failure(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Failure(f"{path}: module {top} declares no ports")
    return ports


# LEF abstract

def check_lef(args):
    text = open(args.lef).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro or macro.group(1) != args.top:
        raise Failure(f"{args.lef}: no MACRO {args.top}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Failure(f"{args.lef}: no SIZE")

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set()
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin, re.S):
            if re.search(r"RECT|POLYGON", shapes):
                layers.add(layer)
        pins[name] = (use.group(1) if use else "SIGNAL", layers)

    failures = []
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            failures.append(f"no {supply} pin")
        elif pins[supply][0] != use or args.supply_layer not in pins[supply][1]:
            failures.append(f"{supply} is {pins[supply][0]} on {sorted(pins[supply][1])}, "
                            f"not {use} on {args.supply_layer}")
    ports = netlist_ports(args.netlist, args.top)
    signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    shapeless = sorted(name for name in signals & set(ports) if not pins[name][1])
    for label, names in (("ports without a pin", missing), ("pins that are no port", extra),
                         ("pins without a shape", shapeless)):
        if names:
            failures.append(f"{len(names)} {label}: {' '.join(names[:5])}")
    obstructed = re.findall(r"^\s*LAYER\s+(\S+)", body[body.find("OBS"):], re.M) if "OBS" in body else []

    layers = sorted({layer for name in signals for layer in pins[name][1]})
    print(f"lef {args.lef}: MACRO {args.top}, {size.group(1)} x {size.group(2)} um, "
          f"{len(signals)} signal pins of {len(ports)} ports on {' '.join(layers)}, "
          f"VDD {len(re.findall('RECT', text[text.find('PIN VDD'):text.find('END VDD')]))} and "
          f"VSS {len(re.findall('RECT', text[text.find('PIN VSS'):text.find('END VSS')]))} shapes, "
          f"obstructions on {' '.join(obstructed)}")
    return failures


# Liberty

def liberty_groups(path):
    """The file as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [t.strip('"') for t in tokens[position + 1:close] if t != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, values[0] if values else ""))
                else:
                    attributes.setdefault(key, []).append(values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Failure(f"{path}: cannot read near '{' '.join(tokens[position - 2:position + 3])}'")
        raise Failure(f"{path}: group {kind} {name} is not closed")

    if tokens[:2] != ["library", "("]:
        raise Failure(f"{path}: no library group")
    close = tokens.index(")")
    position = close + 2
    return group("library", tokens[2].strip('"'))


def liberty_model(path):
    library = liberty_groups(path)
    templates = {name: attributes for kind, name, attributes, _ in library[3] if kind == "lu_table_template"}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, not one")
    _, cell_name, _, cell_children = cells[0]
    pins = {}

    def walk(children):
        for kind, name, attributes, grandchildren in children:
            if kind == "bus":
                walk(grandchildren)
            elif kind == "pin":
                pins[name] = (attributes, [child for child in grandchildren if child[0] == "timing"])

    walk(cell_children)
    return library[1], cell_name, templates, pins


def first_value(table):
    """The table's entry at its first index: no input slew and the least load."""
    rows = table[2]["values"][0]
    return float(rows[0].split(",")[0])


def clock_to_output(pins):
    """Late clock-to-output delays, rise and fall at the first table entry."""
    delays = {}
    for name, (attributes, timings) in pins.items():
        if attributes.get("direction") != "output":
            continue
        for _, _, timing, tables in timings:
            if timing.get("timing_type") != "rising_edge" or "sdf_cond" in timing:
                continue
            values = [first_value(table) for table in tables if table[0] in ("cell_rise", "cell_fall")]
            if values:
                key = (timing.get("related_pin"), name)
                delays[key] = max(values + [delays.get(key, 0.0)])
    return delays


def check_liberty(args):
    ports = netlist_ports(args.netlist, args.top)
    failures = []
    delays = {}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        library, cell, _, pins = liberty_model(path)
        if cell != args.top:
            failures.append(f"{path}: cell {cell}, not {args.top}")
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing or extra:
            failures.append(f"{path}: {len(missing)} ports without a pin ({' '.join(missing[:5])}), "
                            f"{len(extra)} pins that are no port ({' '.join(extra[:5])})")
        wrong = sorted(name for name in set(pins) & set(ports)
                       if pins[name][0].get("direction") != ports[name])
        if wrong:
            failures.append(f"{path}: {len(wrong)} pins of the wrong direction: {' '.join(wrong[:5])}")
        kinds = {}
        for name, (_, timings) in pins.items():
            for _, _, timing, _ in timings:
                kind = timing.get("timing_type", "combinational")
                kinds[kind] = kinds.get(kind, 0) + 1
        if not kinds.get("setup_rising") or not kinds.get("rising_edge"):
            failures.append(f"{path}: no setup or no clock-to-output arcs")
        delays[corner] = clock_to_output(pins)
        print(f"liberty {path}: library {library}, cell {cell}, {len(pins)} pins, arcs "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # With more than one corner in the session, the fast model gets the slow
    # clock-to-output; every arc must be faster at the fast corner.
    common = sorted(set(delays["slow"]) & set(delays["fast"]))
    if not common:
        failures.append("no clock-to-output arc in both models")
        return failures
    ratios = [delays["fast"][key] / delays["slow"][key] for key in common]
    slower = [key for key in common if delays["fast"][key] >= delays["slow"][key]]
    if slower:
        failures.append(f"{len(slower)} of {len(common)} clock-to-output arcs are no faster at the fast "
                        f"corner, such as {slower[0][0]} to {slower[0][1]}")
    for clock, pin in [key for key in common if key[1] == args.show] or common[:1]:
        print(f"clock-to-output {clock} to {pin} (late, no clock slew, least load): "
              f"{delays['slow'][(clock, pin)]:.1f} ps slow, {delays['fast'][(clock, pin)]:.1f} ps fast")
    print(f"clock-to-output arcs in both models: {len(common)}, fast over slow from "
          f"{min(ratios):.3f} to {max(ratios):.3f}, median {statistics.median(ratios):.3f}")
    return failures


# Standalone SDC

SIGNOFF_ARRIVAL = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|sdc\.tcl|^\s*source\s|\{\*\}\$", re.M)


def read_slacks(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or set(rows[0]) != {"port", "setup", "hold"}:
        raise Failure(f"{path}: not a port slack table")
    return {row["port"]: (row["setup"], row["hold"]) for row in rows}


def check_sdc(args):
    failures = []
    text = open(args.sdc).read()
    for line in text.splitlines():
        if SIGNOFF_ARRIVAL.search(line):
            failures.append(f"{args.sdc}: needs the sign-off's clock arrival: {line.strip()}")
    arrivals = {clock: float(late) - float(early) for clock, early, late in
                re.findall(r"^# (\S+) arrives at \S+ at (\S+) ps early and (\S+) ps late", text, re.M)}

    project = read_slacks(args.project)
    standalone = read_slacks(args.standalone)
    if set(project) != set(standalone):
        failures.append(f"the tables list different ports: {sorted(set(project) ^ set(standalone))[:5]}")
    inputs = {name for name, direction in netlist_ports(args.netlist, args.top).items() if direction == "input"}

    # A number cannot carry the common-path credit that the timer gives an
    # output path against its reference register, so an output may read up
    # to that register's early-to-late spread worse, never better. Inputs
    # get no such credit and must agree.
    spread = max(arrivals.values()) if arrivals else 0.0
    counted, exact, worst_gap = 0, 0, 0.0
    for port in sorted(set(project) & set(standalone)):
        for side, before, after in zip(("setup", "hold"), project[port], standalone[port]):
            if "none" in (before, after):
                if before != after:
                    failures.append(f"{port} {side}: {before} with the project's SDC, {after} standalone")
                continue
            counted += 1
            gap = float(before) - float(after)
            worst_gap = max(worst_gap, gap)
            allowed = 0.0 if port in inputs else spread
            if gap < -args.tolerance or gap > allowed + args.tolerance:
                failures.append(f"{port} {side}: {before} ps with the project's SDC, {after} ps standalone")
            elif abs(gap) <= args.tolerance:
                exact += 1

    def worst(table, index):
        values = [float(row[index]) for row in table.values() if row[index] != "none"]
        return f"{min(values):.1f}" if values else "none"

    print(f"sdc {args.sdc}: {counted} port slacks, {exact} equal within {args.tolerance} ps, "
          f"the rest at most {worst_gap:.1f} ps worse standalone (common-path credit, "
          f"allowed up to {spread:.1f}); worst setup {worst(project, 0)} / {worst(standalone, 0)} ps, "
          f"worst hold {worst(project, 1)} / {worst(standalone, 1)} ps (project / standalone)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="ulpa")
    parser.add_argument("--netlist", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--supply-layer", default="M7")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("slow")
    liberty.add_argument("fast")
    liberty.add_argument("--show", default="pdu_valid")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc")
    sdc.add_argument("project")
    sdc.add_argument("standalone")
    sdc.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()

    try:
        failures = {"lef": check_lef, "liberty": check_liberty, "sdc": check_sdc}[args.command](args)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        failures = [f"{type(error).__name__}: {error}"]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.command}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
