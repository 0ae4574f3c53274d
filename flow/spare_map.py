#!/usr/bin/env python3
# Spare cell map of a ulpa layout by region, with the cells a respin used

import argparse
import fnmatch
import os
import re
import struct
import sys
import zlib

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import floorplan_check as floorplan
import layout_check

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
KIND = re.compile(r"^([A-Z]+[0-9]*?)x[0-9p]+_")
REGIONS = ["channels", "west strip", "north band", "trimmer loop"]

# Picture
SCALE = 4
MARGIN = 12
BACKGROUND = (255, 255, 255)
CORE = (246, 246, 246)
MACRO_FILL = (214, 214, 214)
MACRO_EDGE = (70, 70, 70)
REGION_EDGE = (150, 160, 200)
FREE = (40, 110, 210)
USED = (215, 40, 40)
LOOP = (0, 0, 0)
WIRE = (240, 130, 0)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Failure(Exception):
    pass


def kind_of(master):
    match = KIND.match(master)
    return match.group(1) if match else master


# Regions
# Rebuilt from the macros as the placement script builds them: the channels
# between bottom macros, the west strip beside the macro block and the north
# band above it, both clear of the macro halo. The trimmer groups are
# numbered after the channel groups.
def regions(layout, sizes, settings):
    master = floorplan.setting(settings, "macro_master")
    channel_width = float(floorplan.setting(settings, "channel_width"))
    halo = float(floorplan.setting(settings, "macro_halo"))
    core_x0, core_y0, core_x1, core_y1 = floorplan.core_box(layout)
    width, height = sizes[master]
    macros = []
    for name, (cell, _, x, y, orient) in layout["components"].items():
        if cell == master:
            if orient not in ("N", "S", "FN", "FS"):
                raise Failure(f"macro {name} is turned ({orient})")
            macros.append((x, y, x + width, y + height))
    if not macros:
        raise Failure(f"no {master} macros in the layout")
    left = min(box[0] for box in macros)
    bottom = min(box[1] for box in macros)
    top = max(box[3] for box in macros)

    # The placement script pairs every two bottom macros less than two
    # channel widths apart, which also takes each span that reaches over one
    # macro column. Such a span has no room of its own, and only the gap to
    # the next macro east is a channel here.
    channels = []
    row = sorted(box for box in macros if box[1] == bottom)
    for box, other in zip(row, row[1:]):
        if 1.0 < other[0] - box[2] < 2 * channel_width:
            channels.append((box[2], bottom, other[0], top))
    boxes = {"channels": sorted(channels),
             "west strip": [(core_x0, core_y0, left - halo, top + halo)],
             "north band": [(core_x0, top + halo, core_x1, core_y1)]}
    return macros, boxes


def region_of(point, boxes):
    x, y = point
    for region, rectangles in boxes.items():
        if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in rectangles):
            return region
    return "macro halo"


def spare_groups(layout, sizes):
    groups = {}
    for name, (master, _, x, y, _) in layout["components"].items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        width, height = sizes[master]
        group = groups.setdefault(int(match.group(1)), {"cells": {}, "centers": []})
        group["cells"][name] = kind_of(master)
        group["centers"].append((x + width / 2, y + height / 2))
    for group in groups.values():
        centers = numpy.array(group["centers"])
        group["center"] = tuple(centers.mean(axis=0))
    return groups


def classify(groups, boxes):
    for group in groups.values():
        group["region"] = region_of(group["center"], boxes)
    channel_numbers = [number for number, group in groups.items() if group["region"] == "channels"]
    if not channel_numbers:
        raise Failure("no spare group stands in a macro channel")
    for number in groups:
        if number > max(channel_numbers):
            groups[number]["region"] = "trimmer loop"


# Use
# A gate is used once an input leaves its group's tie nets or its output
# drives a net. The flops' clock and scan pins and their output are wired
# to the chains from the start, so only D counts for them. A tie is used
# once its net reaches a cell outside its group.
def used_cells(groups, nets, sizes, masters):
    pins = {name: [] for name in masters}
    for net, (connections, _) in nets.items():
        for inst, pin in connections:
            if inst in pins:
                pins[inst].append((pin, net))
    used = set()
    for number, group in groups.items():
        prefix = f"spare_{number}_"
        ties = {net for name, kind in group["cells"].items() if kind.startswith("TIE")
                for pin, net in pins[name] if pin in sizes.get(masters[name] + ":outputs", ())}
        for name, kind in group["cells"].items():
            outputs = sizes.get(masters[name] + ":outputs", set())
            if kind.startswith("TIE"):
                reach = {inst for _, net in pins[name] for inst, _ in nets[net][0]}
                if any(not inst.startswith(prefix) for inst in reach) or (kind == "TIEHI" and pins[name]):
                    used.add(name)
            elif kind == "SDFH":
                if any(pin == "D" and net not in ties for pin, net in pins[name]):
                    used.add(name)
            elif any(pin in outputs or net not in ties for pin, net in pins[name]):
                used.add(name)
    return used


def read_used_list(path, groups):
    names = {name for group in groups.values() for name in group["cells"]}
    used = set()
    for line in floorplan.read_text(path).splitlines():
        name = line.split("#")[0].strip()
        if not name:
            continue
        if name not in names:
            raise Failure(f"{path} names {name}, which is no spare cell of the base")
        used.add(name)
    return used


# Distance to the nearest free group
# The cells are binned on a coarse grid. For each bin only the groups that
# can be nearest to some point of it are measured: those no farther from
# the bin than the smallest farthest-corner distance of any group.
def nearest_distances(points, sites, bin_size=6.0):
    if len(sites) == 0:
        return numpy.full(len(points), numpy.inf)
    result = numpy.empty(len(points))
    keys = numpy.floor(points / bin_size).astype(numpy.int64)
    order = numpy.lexsort((keys[:, 1], keys[:, 0]))
    sorted_keys = keys[order]
    starts = numpy.flatnonzero(numpy.any(numpy.diff(sorted_keys, axis=0) != 0, axis=1)) + 1
    for chunk in numpy.split(order, starts):
        x0, y0 = keys[chunk[0]] * bin_size
        x1, y1 = x0 + bin_size, y0 + bin_size
        dx = numpy.maximum.reduce([x0 - sites[:, 0], numpy.zeros(len(sites)), sites[:, 0] - x1])
        dy = numpy.maximum.reduce([y0 - sites[:, 1], numpy.zeros(len(sites)), sites[:, 1] - y1])
        near = numpy.hypot(dx, dy)
        far = numpy.hypot(numpy.maximum(abs(sites[:, 0] - x0), abs(sites[:, 0] - x1)),
                          numpy.maximum(abs(sites[:, 1] - y0), abs(sites[:, 1] - y1)))
        candidates = sites[near <= far.min()]
        offsets = points[chunk, None, :] - candidates[None, :, :]
        result[chunk] = numpy.sqrt((offsets ** 2).sum(axis=2)).min(axis=1)
    return result


def standard_cells(layout, sizes, settings, boxes):
    pattern = floorplan.setting(settings, "trimmer_loop_pattern")
    points = []
    where = []
    loop = []
    for name, (master, *_rest, x, y, _orient) in layout["components"].items():
        kind = sizes.get(master + ":class", "")
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER") or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        center = (x + width / 2, y + height / 2)
        points.append(center)
        where.append(region_of(center, boxes))
        if fnmatch.fnmatchcase(name, pattern):
            loop.append(len(points) - 1)
    if not loop:
        raise Failure(f"no cell matches {pattern}")
    return numpy.array(points), numpy.array(where), numpy.array(loop)


def png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def read_wires(def_file, names):
    """Routed segments of the named nets, in um: (x0, y0, x1, y1) each."""
    wanted = set(names)
    segments = {name: [] for name in wanted}
    units = None
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise Failure(f"{def_file} gives no distance units")
    units = float(match.group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in nets.split(" ;"):
        head = entry.split(None, 2)
        if len(head) < 2 or head[0] != "-" or head[1] not in wanted:
            continue
        name = head[1]
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            x = y = None
            for px, py in POINT.findall(part):
                nx = x if px == "*" else int(px) / units
                ny = y if py == "*" else int(py) / units
                if x is not None:
                    segments[name].append((x, y, nx, ny))
                x, y = nx, ny
    absent = sorted(wanted - set(re.findall(r"^\s*- (\S+)", nets, re.M)))
    if absent:
        raise Failure(f"{len(absent)} marked nets are not in {def_file}, such as {absent[0]}")
    # A net that an ECO left with its driver alone has no wire
    bare = sorted(name for name, found in segments.items() if not found)
    return [segment for found in segments.values() for segment in found], bare


def draw(path, layout, macros, boxes, groups, used_groups, points, loop_center, wires=()):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    width = int(round((die_x1 - die_x0) * SCALE)) + 2 * MARGIN
    height = int(round((die_y1 - die_y0) * SCALE)) + 2 * MARGIN
    image = numpy.empty((height, width, 3), numpy.uint8)
    image[:] = BACKGROUND

    def pixel(x, y):
        return (int(round((x - die_x0) * SCALE)) + MARGIN, height - 1 - MARGIN - int(round((y - die_y0) * SCALE)))

    def fill(x0, y0, x1, y1, colour):
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour

    def outline(x0, y0, x1, y1, colour, thickness):
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        image[top:top + thickness, left:right] = colour
        image[bottom - thickness:bottom, left:right] = colour
        image[top:bottom, left:left + thickness] = colour
        image[top:bottom, right - thickness:right] = colour

    def marker(x, y, size, colour):
        column, row = pixel(x, y)
        half = size // 2
        image[max(row - half, 0):row + half + 1, max(column - half, 0):column + half + 1] = colour

    core_x0, core_y0, core_x1, core_y1 = floorplan.core_box(layout)
    fill(core_x0, core_y0, core_x1, core_y1, CORE)

    # Cell density, one shade a square micron
    bins = numpy.zeros((int(die_y1 - die_y0) + 1, int(die_x1 - die_x0) + 1))
    numpy.add.at(bins, ((points[:, 1] - die_y0).astype(int), (points[:, 0] - die_x0).astype(int)), 1)
    shade = numpy.clip(bins / max(numpy.percentile(bins[bins > 0], 95), 1), 0, 1)
    for row, column in zip(*numpy.nonzero(bins)):
        grey = int(236 - 90 * shade[row, column])
        fill(die_x0 + column, die_y0 + row, die_x0 + column + 1, die_y0 + row + 1, (grey, grey, grey))

    for box in macros:
        fill(*box, MACRO_FILL)
        outline(*box, MACRO_EDGE, 2)
    for rectangles in boxes.values():
        for box in rectangles:
            outline(*box, REGION_EDGE, 1)
    outline(core_x0, core_y0, core_x1, core_y1, MACRO_EDGE, 1)

    # Wires of the changed nets, two pixels wide
    for x0, y0, x1, y1 in wires:
        (c0, r0), (c1, r1) = pixel(x0, y0), pixel(x1, y1)
        image[min(r0, r1) - 1:max(r0, r1) + 1, min(c0, c1) - 1:max(c0, c1) + 1] = WIRE

    for number, group in sorted(groups.items()):
        if number not in used_groups:
            marker(*group["center"], 9, FREE)
    # Used groups as rings, since a loop group and a north band group can
    # share rows
    for number in sorted(used_groups):
        x, y = groups[number]["center"]
        marker(x, y, 19, USED)
        marker(x, y, 11, BACKGROUND)
        marker(x, y, 5, USED)
    column, row = pixel(*loop_center)
    image[row - 12:row + 13, column] = LOOP
    image[row, column - 12:column + 13] = LOOP
    png(path, image)


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def kinds_text(counts):
    return ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Maps the spare groups of a ulpa layout by region.")
    parser.add_argument("--def", dest="def_file", default="build/ulpa/layout/final.def")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--respin", help="DEF of a metal-only respin of the same layout")
    source.add_argument("--used", help="file of used spare cells, one name a line")
    parser.add_argument("--picture", help="PNG to draw")
    parser.add_argument("--wires", help="file of net names whose wires in the respin DEF the picture draws")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "config.tcl"))
    arguments = parser.parse_args()

    try:
        settings = floorplan.read_config(arguments.config)
        sizes = floorplan.library_sizes(settings)
        layout = layout_check.without_fill(floorplan.read_def(arguments.def_file), sizes)
        macros, boxes = regions(layout, sizes, settings)
        groups = spare_groups(layout, sizes)
        if not groups:
            raise Failure(f"no spare groups (spare_<group>_<role>) in {arguments.def_file}")
        classify(groups, boxes)
        masters = {name: layout["components"][name][0] for group in groups.values() for name in group["cells"]}

        use_def = arguments.respin or arguments.def_file
        if arguments.used:
            used = read_used_list(arguments.used, groups)
        else:
            if arguments.respin:
                respin = floorplan.read_def(arguments.respin)
                moved = [name for name in masters if respin["components"].get(name, (None,))[:4]
                         != layout["components"][name][:4]]
                if moved:
                    raise Failure(f"{len(moved)} spare cells differ in {arguments.respin}, such as {moved[0]}")
            nets = layout_check.read_nets(use_def)
            used = used_cells(groups, nets, sizes, masters)
        used_groups = {number for number, group in groups.items() if used & set(group["cells"])}

        points, where, loop = standard_cells(layout, sizes, settings, boxes)
        free_sites = numpy.array([group["center"] for number, group in sorted(groups.items())
                                  if number not in used_groups]).reshape(-1, 2)
        distances = nearest_distances(points, free_sites)
        loop_center = tuple(points[loop].mean(axis=0))
    except (Failure, floorplan.Unreadable, OSError, KeyError, ValueError) as error:
        print(f"spare map: {error}")
        return 1

    print(f"Spare map of ``{arguments.def_file}``", end="")
    if arguments.used:
        print(f", used cells listed in ``{arguments.used}``.")
    elif arguments.respin:
        print(f", used cells from the wiring of ``{arguments.respin}``.")
    else:
        print(", used cells from its own wiring.")
    print()

    all_kinds = sorted({kind for group in groups.values() for kind in group["cells"].values()})

    def row(label, numbers, farthest):
        cells = {name: kind for number in numbers for name, kind in groups[number]["cells"].items()}
        used_kinds = {}
        for name in used & set(cells):
            used_kinds[cells[name]] = used_kinds.get(cells[name], 0) + 1
        free_kinds = {kind for name, kind in cells.items() if name not in used}
        return [label, len(numbers), len(set(numbers) - used_groups), len(cells),
                f"{len(free_kinds)} of {len(all_kinds)}" if cells else "none", sum(used_kinds.values()),
                kinds_text(used_kinds), "none" if farthest is None else f"{farthest:.1f}"]

    rows = []
    for region in REGIONS + ["macro halo"]:
        numbers = [number for number, group in groups.items() if group["region"] == region]
        if region == "trimmer loop":
            farthest = distances[loop].max()
        else:
            farthest = distances[where == region].max() if (where == region).any() else None
        if numbers or farthest is not None:
            rows.append(row(region, numbers, farthest))
    rows.append(row("whole core", list(groups), distances.max()))
    header = ["Region", "Groups", "Free groups", "Cells", "Kinds free", "Used cells", "Used by kind",
              "Farthest cell (um)"]
    print("\n".join(table(rows, header)))
    print()

    kind_rows = []
    for kind in all_kinds:
        cells = [name for group in groups.values() for name, cell_kind in group["cells"].items() if cell_kind == kind]
        kind_rows.append([kind, len(cells) // len(groups), len(cells), len(used & set(cells))])
    print("\n".join(table(kind_rows, ["Kind", "A group", "Cells", "Used"])))
    print()

    def to_loop(numbers):
        return ", ".join(f"spare_{number} ({groups[number]['region']}, "
                         f"{numpy.hypot(*numpy.subtract(groups[number]['center'], loop_center)):.1f} um)"
                         for number in sorted(numbers)) or "none"

    trimmer = [number for number, group in groups.items() if group["region"] == "trimmer loop"]
    print(f"Trimmer loop: {len(loop)} cells centred at ({loop_center[0]:.1f}, {loop_center[1]:.1f}) um, "
          f"groups {to_loop(trimmer)}. Used groups: {to_loop(used_groups)}. The farthest cell of a region is "
          f"measured to the nearest free group, that of the trimmer loop from its own cells.")
    if arguments.picture:
        wires = []
        if arguments.wires:
            if not arguments.respin:
                print("spare map: --wires needs --respin, whose wires it draws")
                return 1
            try:
                with open(arguments.wires) as handle:
                    names = handle.read().split()
                wires, bare = read_wires(arguments.respin, names)
            except (Failure, OSError, ValueError) as error:
                print(f"spare map: {error}")
                return 1
            print(f"Wires: {len(wires)} segments of the {len(names)} nets listed in ``{arguments.wires}``"
                  + (f"; {len(bare)} without a wire ({', '.join(bare)})." if bare else "."))
        draw(arguments.picture, layout, macros, boxes, groups, used_groups, points, loop_center, wires)
        print(f"Picture: ``{arguments.picture}``.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
