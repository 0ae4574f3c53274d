#!/usr/bin/env python3
# Floorplan and scan targets of the placed ulpa layout

import argparse
import fnmatch
import glob
import os
import re
import sys

# Targets and tolerances
# With 24 channels the core chains hold about 1,450 flops each and the grant
# chain about 110 (the plan, section Test).
UTILIZATION_TOLERANCE = 3.0
EDGE_TOLERANCE = 0.05
CORE_CHAIN_LENGTH = 1450
GRANT_CHAIN_LENGTH = 110
CORE_CHAIN_TOLERANCE = 0.15
GRANT_CHAIN_TOLERANCE = 0.20
TAP_REACH = 30.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# Flow settings
def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set (\w+) (.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        default = re.match(r"\[setting \w+ (\S+)\]$", value)
        if default:
            value = default.group(1)
        settings[name] = value.strip("{}")
    return settings


def setting(settings, name):
    if name not in settings:
        raise Unreadable(f"flow/config.tcl has no setting {name}")
    return settings[name]


# Library sizes
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                sizes.setdefault(macro + ":class", " ".join(words[1:]).rstrip(" ;"))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                sizes.setdefault(macro + ":outputs", set()).add(pin)
    return sizes


def library_sizes(settings):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(platform, setting(settings, "macro_master") + ".lef"))
    return read_lef_sizes(lefs)


# DEF
def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path, placed=True):
    text = read_text(path)
    layout = {"rows": [], "tracks": [], "components": {}, "pins": {}, "blockages": [], "special_layers": set()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = [int(value) / scale for value in die.groups()]
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        name, site, x, y, orient, count, _, step, _ = match.groups()
        x0 = int(x) / scale
        layout["rows"].append((name, x0, int(y) / scale, x0 + int(count) * int(step) / scale))
    for match in re.finditer(r"^TRACKS [XY] \S+ DO \d+ STEP \d+ LAYER (.+) ;", text, re.M):
        layout["tracks"].extend(match.group(1).split())
    sections = def_sections(text)
    for needed in ("COMPONENTS", "PINS"):
        if needed not in sections:
            raise Unreadable(f"{path} has no {needed} section")

    for statement in sections["COMPONENTS"].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match and not placed and re.fullmatch(r"- \S+ \S+", statement):
            continue
        if not match:
            raise Unreadable(f"unplaced or unread component: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()
        layout["components"][plain(name)] = (master, status, int(x) / scale, int(y) / scale, orient)

    for statement in sections["PINS"].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not name or not layer or not place:
            raise Unreadable(f"unplaced or unread pin: {statement[:120]}")
        x = int(place.group(2)) / scale
        y = int(place.group(3)) / scale
        box = [int(value) / scale for value in layer.groups()[1:]]
        if place.group(4) not in ("N", "FN", "S", "FS"):
            box = [box[1], box[0], box[3], box[2]]
        if place.group(4) in ("S", "FS"):
            box = [-box[2], -box[3], -box[0], -box[1]]
        layout["pins"].setdefault(plain(name.group(1)), []).append(
            (layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3]))

    for statement in sections.get("BLOCKAGES", "").split(";"):
        statement = " ".join(statement.split())
        match = re.match(r"- PLACEMENT(?: \+ PARTIAL (\S+))? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            density = float(match.group(1)) if match.group(1) else 100.0
            layout["blockages"].append([density] + [int(value) / scale for value in match.groups()[1:]])
    layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", sections.get("SPECIALNETS", "")))
    return layout


# Netlist
def read_netlist(path):
    text = read_text(path)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[\w\[\]]+)\s*\)", body))
        instances[plain(name)] = (cell, {pin: plain(net).strip() for pin, net in pins.items()})
    if not instances:
        raise Unreadable(f"{path} holds no instances")
    return instances


def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) (\w+) (\d+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise Unreadable(f"unread line in {path}: {line}")
    return chains


# Items
def bus(names, prefix):
    bits = [(int(match.group(1)), name) for name in names
            for match in [re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)] if match]
    if not bits:
        raise Unreadable(f"no pins of bus {prefix}")
    return [name for _, name in sorted(bits)]


def expected_pins(names):
    sdu = (bus(names, "sdu_data") + ["sdu_last"] + bus(names, "sdu_empty") + bus(names, "sdu_channel")
           + bus(names, "sdu_length") + bus(names, "sdu_pdcp_sn") + ["sdu_kind", "sdu_first", "sdu_valid", "sdu_ready"])
    keystream = ["ks_ready", "ks_valid", "ks_first"] + bus(names, "ks_data")
    pdu = (["pdu_valid", "pdu_ready", "pdu_first", "pdu_last", "pdu_kind"] + bus(names, "pdu_empty")
           + bus(names, "pdu_data"))
    west = (["grant_valid"] + bus(names, "grant_bytes") + ["clk_grant", "rst_grant_n", "test_mode", "clk_core",
            "rst_core_n", "scan_en"] + bus(names, "scan_in") + bus(names, "scan_out"))
    return [sdu, keystream, pdu], west


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise Unreadable("no rows")
    height = 0.27
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[3] for row in rows), max(row[2] for row in rows) + height)


def check_utilization(layout, sizes, settings):
    x0, y0, x1, y1 = core_box(layout)
    area = 0.0
    for name, (master, *_rest) in layout["components"].items():
        if master not in sizes:
            raise Unreadable(f"no LEF size of {master}")
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    target = float(setting(settings, "target_utilization"))
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    return ok, f"{utilization:.1f}% of the core (cells, taps and macros), target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}"


def macro_columns(layout, settings):
    master = setting(settings, "macro_master")
    macros = [(name, x, y, orient) for name, (cell, _, x, y, orient) in layout["components"].items() if cell == master]
    columns = {}
    for macro in macros:
        columns.setdefault(round(macro[1], 3), []).append(macro)
    return macros, [sorted(columns[x], key=lambda macro: macro[2]) for x in sorted(columns)]


def check_macros(layout, settings):
    problems = []
    width = float(setting(settings, "macro_width"))
    height = float(setting(settings, "macro_height"))
    channel = float(setting(settings, "channel_width"))
    stack_gap = float(setting(settings, "macro_stack_gap"))
    x0, y0, x1, y1 = core_box(layout)
    macros, columns = macro_columns(layout, settings)
    if len(macros) != 20 or len(columns) != 10:
        return False, f"{len(macros)} macros in {len(columns)} columns, expected 20 in 10"
    for index, column in enumerate(columns):
        expected_orient = "FN" if index % 2 == 0 else "N"
        if len(column) != 2:
            problems.append(f"column {index} holds {len(column)} macros")
            continue
        if abs(column[0][2] - y0) > EDGE_TOLERANCE or abs(column[1][2] - column[0][2] - height - stack_gap) > EDGE_TOLERANCE:
            problems.append(f"column {index} is not stacked from the south edge {stack_gap} um apart")
        for name, x, y, orient in column:
            if orient != expected_orient:
                problems.append(f"{name} is {orient}, expected {expected_orient}")
        if index + 1 < len(columns):
            gap = columns[index + 1][0][1] - column[0][1] - width
            wanted = channel if index % 2 == 0 else 0.0
            if abs(gap - wanted) > EDGE_TOLERANCE:
                problems.append(f"gap after column {index} is {gap:.3f} um, expected {wanted:.1f}")
    east = columns[-1][0][1] + width
    if abs(east - x1) > EDGE_TOLERANCE:
        problems.append(f"east column ends at {east:.3f}, core at {x1:.3f}")
    for index, column in enumerate(columns):
        for name, *_ in column:
            if index < 2 and not fnmatch.fnmatch(name, setting(settings, "descriptor_pattern")):
                problems.append(f"{name} stands in the descriptor pair")
            if index >= 2:
                numbers = re.findall(r"\d+", name)
                if not fnmatch.fnmatch(name, setting(settings, "staging_pattern")) or int(numbers[0]) != index - 2:
                    problems.append(f"{name} stands in column {index}, the column of bank {index - 2}")
    span = east - columns[0][0][1]
    detail = f"20 macros in 10 columns over {span:.2f} um, MY west and R0 east of each channel"
    return not problems, "; ".join(problems) if problems else detail


def check_halos(layout, floorplan, settings):
    problems = []
    halo = float(setting(settings, "macro_halo"))
    width = float(setting(settings, "macro_width"))
    height = float(setting(settings, "macro_height"))
    macros, _ = macro_columns(layout, settings)
    for name, x0, y0, x1 in layout["rows"]:
        for macro, mx, my, _ in macros:
            if y0 + 0.27 > my - halo + 1e-6 and y0 < my + height + halo - 1e-6:
                if x1 > mx - halo + 1e-6 and x0 < mx + width + halo - 1e-6:
                    problems.append(f"row {name} comes within {halo} um of {macro}")
    die = layout["die"]
    blocked = [box for box in floorplan["blockages"]
               if box[0] < 100.0 and box[1] >= die[2] * 2 / 3 - EDGE_TOLERANCE and box[4] >= core_box(layout)[3] - EDGE_TOLERANCE]
    if not blocked:
        problems.append("no partial placement blockage under the MAC PDU pins")
    detail = f"rows stop {halo} um short of every macro; pin field blockage at {blocked[0][0]:.0f}% density" if blocked else ""
    return not problems, "; ".join(problems[:5]) if problems else detail


def check_pins(layout, settings):
    problems = []
    names = [name for name in layout["pins"] if name not in ("VDD", "VSS")]
    north_groups, west = expected_pins(names)
    x0, y0, x1, y1 = layout["die"]
    north, west_side, elsewhere = [], [], []
    for name in names:
        for layer, px0, py0, px1, py1 in layout["pins"][name]:
            if abs(py1 - y1) <= EDGE_TOLERANCE:
                north.append(((px0 + px1) / 2, name, layer))
            elif abs(px0 - x0) <= EDGE_TOLERANCE:
                west_side.append(((py0 + py1) / 2, name, layer))
            else:
                elsewhere.append(name)
    if elsewhere:
        problems.append(f"pins off the north and west edges: {' '.join(elsewhere[:5])}")
    north_order = [name for _, name, _ in sorted(north)]
    expected_north = [name for group in north_groups for name in group]
    if north_order != expected_north:
        first = next((i for i, (a, b) in enumerate(zip(north_order, expected_north)) if a != b), None)
        problems.append(f"north order differs at position {first}: {north_order[first:first + 3] if first is not None else north_order[-3:]}")
    third = (x1 - x0) / 3
    position = {name: x for x, name, _ in north}
    for index, group in enumerate(north_groups):
        for name in group:
            if name in position and not index * third <= position[name] <= (index + 1) * third:
                problems.append(f"{name} lies outside its third of the north edge")
    west_order = [name for _, name, _ in sorted(west_side, reverse=True)]
    if west_order != west:
        first = next((i for i, (a, b) in enumerate(zip(west_order, west)) if a != b), None)
        problems.append(f"west order differs at position {first}")
    height = y1 - y0
    west_position = {name: y for y, name, _ in west_side}
    for name in west:
        y = west_position.get(name)
        if y is None:
            continue
        if name.startswith("grant_") and y <= height / 2:
            problems.append(f"{name} is not in the north half of the west edge")
        if name.startswith("scan_") and y >= height / 2:
            problems.append(f"{name} is not in the south half of the west edge")
        if name in ("test_mode", "clk_core", "clk_grant", "rst_core_n", "rst_grant_n") and abs(y - height / 2) > height / 10:
            problems.append(f"{name} is not in the middle of the west edge")
    layers = {layer for _, _, layer in north} | {layer for _, _, layer in west_side}
    if {layer for _, _, layer in north} != {setting(settings, "vertical_pin_layer")}:
        problems.append("north pins are not all on the vertical pin layer")
    if {layer for _, _, layer in west_side} != {setting(settings, "horizontal_pin_layer")}:
        problems.append("west pins are not all on the horizontal pin layer")
    detail = f"{len(north)} north and {len(west_side)} west pins in order, on {' '.join(sorted(layers))}"
    return not problems, "; ".join(problems[:5]) if problems else detail


def check_taps(layout, settings, sizes):
    problems = []
    tap_master = setting(settings, "tap_master")
    taps = {}
    for name, (master, _, x, y, _) in layout["components"].items():
        if sizes.get(master + ":class") == "CORE WELLTAP":
            taps.setdefault(round(y, 3), []).append(x + sizes[master][0] / 2)
    if not taps:
        return False, f"no tap cells ({tap_master})"
    _, columns = macro_columns(layout, settings)
    width = float(setting(settings, "macro_width"))
    channels = [(columns[i][0][1] + width, columns[i + 1][0][1]) for i in range(0, len(columns) - 1, 2)]
    channel_rows = 0
    row_height = 0.27
    for name, x0, y0, x1 in layout["rows"]:
        near = []
        for offset in (-row_height, 0.0, row_height):
            near += [x for x in taps.get(round(y0 + offset, 3), []) if x0 - TAP_REACH <= x <= x1 + TAP_REACH]
        same_row = [x for x in taps.get(round(y0, 3), []) if x0 <= x <= x1]
        if any(left <= x0 and x1 <= right for left, right in channels):
            channel_rows += 1
            if not same_row:
                problems.append(f"channel row {name} has no tap")
        if not same_row:
            problems.append(f"row {name} has no tap")
            continue
        points = sorted(near)
        reach = max(points[0] - x0, x1 - points[-1], 0.0)
        for left, right in zip(points, points[1:]):
            reach = max(reach, (right - left) / 2)
        if reach > TAP_REACH:
            problems.append(f"row {name} has a point {reach:.1f} um from a tap")
    if channel_rows == 0:
        problems.append("no channel rows found")
    detail = f"{sum(len(x) for x in taps.values())} taps; all {len(layout['rows'])} rows, {channel_rows} of them in channels, within {TAP_REACH:.0f} um"
    return not problems, "; ".join(problems[:5]) if problems else detail


def check_chains(chains, netlist, settings):
    problems = []
    core = [chain for chain in chains if chain["clock"] == "clk_core"]
    grant = [chain for chain in chains if chain["clock"] == "clk_grant"]
    if [chain["index"] for chain in chains] != list(range(16)) or len(core) != 15 or len(grant) != 1 or chains[15] != grant[0]:
        return False, "expected chains 0 to 14 on clk_core and chain 15 on clk_grant"
    lengths = [chain["length"] for chain in core]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"core chains range from {min(lengths)} to {max(lengths)} flops")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['length']}")
        planned, tolerance = (CORE_CHAIN_LENGTH, CORE_CHAIN_TOLERANCE) if chain["clock"] == "clk_core" else (GRANT_CHAIN_LENGTH, GRANT_CHAIN_TOLERANCE)
        if abs(chain["length"] - planned) > tolerance * planned:
            problems.append(f"chain {chain['index']} holds {chain['length']} flops, planned {planned}")
        pattern = setting(settings, "sync_first_stage_pattern")
        if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1], pattern):
            problems.append(f"chain {chain['index']} ends on synchronizer stage {chain['flops'][-1]}")

    # Trace the netlist from each scan input to its scan output
    si_loads, buffer_loads, driver_input = {}, {}, {}
    scan_flops = set()
    for name, (cell, pins) in netlist.items():
        if cell.startswith("SDFH"):
            scan_flops.add(name)
            si_loads.setdefault(pins.get("SI"), []).append(name)
        elif re.match(r"(BUF|HB|INV|CKINV)", cell) and "A" in pins and "Y" in pins:
            inverting = 1 if "INV" in cell else 0
            buffer_loads.setdefault(pins["A"], []).append((pins["Y"], inverting))
            driver_input[pins["Y"]] = (pins["A"], inverting)
        elif cell.startswith("ICG") and "GCLK" in pins:
            driver_input[pins["GCLK"]] = (pins["CLK"], 0)

    # Repair may put buffers or pairs of inverters between two flops of a
    # chain; an odd count would break the chain's inversion.
    def reach(net):
        nets, frontier = [(net, 0)], [(net, 0)]
        while frontier:
            frontier = [(out, (parity + inverting) % 2) for current, parity in frontier
                        for out, inverting in buffer_loads.get(current, [])]
            nets += frontier
        return nets

    def root(net):
        parity = 0
        for _ in range(64):
            if net not in driver_input:
                return net if parity == 0 else None
            net, inverting = driver_input[net]
            parity ^= inverting
        return None

    on_chains = set()
    for chain in chains:
        index = chain["index"]
        net = f"scan_in[{index}]"
        traced = []
        while len(traced) <= len(scan_flops):
            following = [(flop, parity) for current, parity in reach(net) for flop in si_loads.get(current, [])]
            if not following:
                break
            if len(following) > 1:
                problems.append(f"chain {index} forks after {len(traced)} flops")
                break
            flop, parity = following[0]
            if parity:
                problems.append(f"chain {index} has an odd count of inverters before {flop}")
            traced.append(flop)
            net = netlist[flop][1].get("QN")
        if (f"scan_out[{index}]", 0) not in reach(net):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        if traced != chain["flops"]:
            problems.append(f"chain {index} in the netlist differs from the chain file")
        for flop in traced:
            pins = netlist[flop][1]
            if root(pins.get("SE")) != "scan_en":
                problems.append(f"{flop} SE does not come from scan_en")
            if root(pins.get("CLK")) != chain["clock"]:
                problems.append(f"{flop} on chain {index} is clocked from {root(pins.get('CLK'))}")
        on_chains.update(traced)
    if on_chains != scan_flops:
        problems.append(f"{len(scan_flops - on_chains)} scan flops are on no chain")
    detail = f"16 chains: {min(lengths)} to {max(lengths)} flops on clk_core, {grant[0]['length']} on clk_grant, traced in the netlist"
    return not problems, "; ".join(problems[:5]) if problems else detail


def check_spares(layout, sizes, settings):
    problems = []
    groups = {}
    cells = []
    loop = []
    pattern = setting(settings, "trimmer_loop_pattern")
    for name, (master, _, x, y, _) in layout["components"].items():
        width, height = sizes[master]
        center = (x + width / 2, y + height / 2)
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            groups.setdefault(int(spare.group(1)), []).append((center, width * height))
        elif sizes.get(master + ":class", "").startswith("CORE") and "WELLTAP" not in sizes.get(master + ":class", ""):
            cells.append(center)
        if fnmatch.fnmatchcase(name, pattern):
            loop.append(center)
    if not groups or not loop:
        return False, f"{len(groups)} spare groups, {len(loop)} cells match {pattern}"
    centers = [(sum(c[0][0] for c in group) / len(group), sum(c[0][1] for c in group) / len(group))
               for group in groups.values()]
    spare_area = sum(area for group in groups.values() for _, area in group)
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, (master, *_r) in layout["components"].items()
                    if sizes.get(master + ":class", "") == "CORE" and not name.startswith("spare_"))
    share = 100.0 * spare_area / cell_area
    if not 1.5 <= share <= 3.0:
        problems.append(f"spares take {share:.2f}% of the cell area")
    farthest = 0.0
    for x, y in cells:
        nearest = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centers) ** 0.5
        farthest = max(farthest, nearest)
    if farthest > 25.0:
        problems.append(f"a cell stands {farthest:.1f} um from the nearest spare group")
    loop_x = sum(x for x, _ in loop) / len(loop)
    loop_y = sum(y for _, y in loop) / len(loop)
    close = sorted(((cx - loop_x) ** 2 + (cy - loop_y) ** 2) ** 0.5 for cx, cy in centers)[:2]
    if close[-1] > 10.0:
        problems.append(f"the second group nearest the trimmer loop is {close[-1]:.1f} um away")
    _, columns = macro_columns(layout, settings)
    width = float(setting(settings, "macro_width"))
    for i in range(0, len(columns) - 1, 2):
        left, right = columns[i][0][1] + width, columns[i + 1][0][1]
        inside = [center for center in centers if left < center[0] < right and center[1] < columns[i][-1][2] + 42.0]
        if len(inside) < 2:
            problems.append(f"channel at {left:.1f} um holds {len(inside)} spare groups")
    detail = (f"{len(groups)} groups, {share:.2f}% of the cell area, every cell within {farthest:.1f} um, "
              f"trimmer loop {close[0]:.1f} and {close[1]:.1f} um away")
    return not problems, "; ".join(problems[:5]) if problems else detail


def check_layers(layout, floorplan, settings):
    problems = []
    if setting(settings, "bottom_layer") != "M1" or setting(settings, "top_layer") != "M7":
        problems.append("the flow's layers are not M1 to M7")
    if setting(settings, "signal_layers").split()[-1] != "M7" or setting(settings, "clock_layers").split()[-1] != "M7":
        problems.append("signal or clock routing does not stop at M7")
    used = set(layout["tracks"]) | {shape[0] for shapes in layout["pins"].values() for shape in shapes}
    used |= {layer for layer in floorplan["special_layers"] if layer.startswith("M")}
    beyond = sorted(used - set(LAYERS))
    if beyond:
        problems.append(f"layers beyond M7 in use: {' '.join(beyond)}")
    supply = {shape[0] for name in ("VDD", "VSS") for shape in layout["pins"].get(name, [])}
    if supply != {"M7"}:
        problems.append(f"supply pins on {' '.join(sorted(supply)) or 'no layer'}, expected M7")
    detail = f"tracks, pins and grid on {' '.join(sorted(used))}; supply pins on M7"
    return not problems, "; ".join(problems) if problems else detail


def main():
    parser = argparse.ArgumentParser(description="Holds the placed layout to its floorplan and scan targets.")
    parser.add_argument("--layout-dir", default="build/ulpa/layout")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.tcl"))
    arguments = parser.parse_args()
    layout_dir = arguments.layout_dir
    def_file = arguments.def_file or os.path.join(layout_dir, "2_place.def")

    results = []
    try:
        settings = read_config(arguments.config)
        sizes = library_sizes(settings)
        layout = read_def(def_file)
        floorplan = read_def(os.path.join(layout_dir, "1_floorplan.def"), placed=False)
        netlist = read_netlist(os.path.join(layout_dir, "2_place.v"))
        chains = read_chains(os.path.join(layout_dir, "scan_chains.txt"))
        results.append(("utilization",) + check_utilization(layout, sizes, settings))
        results.append(("macros",) + check_macros(layout, settings))
        results.append(("keep-outs",) + check_halos(layout, floorplan, settings))
        results.append(("pins",) + check_pins(layout, settings))
        results.append(("taps",) + check_taps(layout, settings, sizes))
        results.append(("scan chains",) + check_chains(chains, netlist, settings))
        results.append(("spares",) + check_spares(layout, sizes, settings))
        results.append(("layers",) + check_layers(layout, floorplan, settings))
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        results.append(("input", False, f"cannot run: {error}"))

    for item, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    failed = sum(1 for _, ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
