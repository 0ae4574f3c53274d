#!/usr/bin/env python3
# Layers below M1 of a metal-only respin against the base GDS, or every
# layer of two builds of one revision

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layer names of the ASAP7 KLayout files, sorted by what a metal-only respin
# may change. A name in the files that is in none of these groups fails the
# check until it is placed in one.
BELOW_M1 = ["well", "P_SUB", "fin", "Active", "Gate", "Dummy", "GCut", "SDT", "Nselect", "Pselect",
            "SLVT", "LVT", "SRAMVT", "SRAMDRC", "LIG", "LISD", "V0"]
BACK_END = re.compile(r"^[MV][1-9]$", re.I)
MARKERS = ["BOUNDARY", "TEXT", "COMP", "Die Area", "DIEAREA"]
PURPOSES = ["drawing", "pin", "label", "net", "blockage"]
INSTANCE_NAME = 1


class Problem(Exception):
    pass


def group_of(name):
    key = name.casefold()
    if key in (known.casefold() for known in BELOW_M1):
        return "below M1"
    if BACK_END.match(name):
        return "back end"
    if key in (known.casefold() for known in MARKERS):
        return "marker"
    return None


# Layer map of the platform
def split_purpose(text):
    words = text.split()
    if len(words) > 1 and words[-1].casefold() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), ""


def read_layer_properties(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
        if not source:
            continue
        number = (int(source.group(1)), int(source.group(2)))
        text = entry.findtext("name") or ""
        prefix = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s*", text)
        if prefix:
            if (int(prefix.group(1)), int(prefix.group(2))) != number:
                raise Problem(f"{path}: entry '{text.strip()}' has source {source.group(0).strip()}")
            text = text[prefix.end():]
        if text.strip():
            names.setdefault(number, split_purpose(text))
    return names


def read_technology(path):
    names = {}
    for layer_map in ElementTree.parse(path).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, purpose.lower()))
    return names


def read_layer_names(platform):
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise Problem(f"no layer map {path}")
    names = read_layer_properties(properties)
    for number, entry in read_technology(technology).items():
        names.setdefault(number, entry)
    if not names:
        raise Problem(f"no layers named in {properties} or {technology}")
    return names


# Layouts
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Problem(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Problem(f"no top cell {top_name} in {path}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def number_text(number):
    return f"{number[0]}/{number[1]}"


def label(names, number):
    name, purpose = names[number]
    return " ".join(part for part in (name, purpose, number_text(number)) if part)


def texts_of(layout, top, index):
    found = Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# XOR of one layer, flattened through the hierarchy, in deep mode
def compare_layer(store, base, respin, number):
    base_layout, base_top, base_layers = base
    respin_layout, respin_top, respin_layers = respin
    base_region = db.Region(base_top.begin_shapes_rec(base_layers[number]), store)
    respin_region = db.Region(respin_top.begin_shapes_rec(respin_layers[number]), store)
    difference = base_region ^ respin_region
    texts = texts_of(base_layout, base_top, base_layers[number])
    other_texts = texts_of(respin_layout, respin_top, respin_layers[number])
    text_changes = sum(((texts - other_texts) + (other_texts - texts)).values())
    differences = difference.count() + text_changes
    return {
        "shapes": base_region.count() + sum(texts.values()),
        "differences": differences,
        "difference area": difference.area() * base_layout.dbu ** 2 if differences else 0.0,
    }


# Cells whose placement counts: those that reach below M1 and the black
# boxes (macros merged from LEF only), which the XOR cannot see
def placed_cells(layout, layers, below):
    names = set()
    indexes = [layers[number] for number in below if number in layers]
    for cell in layout.each_cell():
        if cell.bbox().empty() or any(not cell.begin_shapes_rec(index).at_end() for index in indexes):
            names.add(cell.name)
    return names


def placements(layout, top, cells):
    found = Counter()
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [layout.cell(name).cell_index() for name in cells if layout.cell(name) is not None]
    while not iterator.at_end():
        found[(iterator.inst_cell().name, str(iterator.trans() * iterator.inst_trans()))] += 1
        iterator.next()
    return found


def instance_names(layout, top, keys):
    names = {}
    for inst in top.each_inst():
        key = (inst.cell.name, str(inst.cplx_trans))
        if key in keys:
            names[key] = inst.property(INSTANCE_NAME)
    return names


def compare_placements(base, respin, below):
    base_layout, base_top, base_layers = base
    respin_layout, respin_top, respin_layers = respin
    cells = placed_cells(base_layout, base_layers, below) | placed_cells(respin_layout, respin_layers, below)
    base_places = placements(base_layout, base_top, cells)
    respin_places = placements(respin_layout, respin_top, cells)
    only_base = base_places - respin_places
    only_respin = respin_places - base_places
    black_boxes = sorted(cell.name for cell in base_layout.each_cell() if cell.bbox().empty())
    examples = []
    for side, layout, top, only in (("base", base_layout, base_top, only_base),
                                    ("respin", respin_layout, respin_top, only_respin)):
        keys = set(list(only)[:5])
        names = instance_names(layout, top, keys)
        examples += [f"{names.get(key) or '?'} ({key[0]} at {key[1]}) only in {side}" for key in keys]
    return {
        "cells": len(cells),
        "instances": sum(base_places.values()),
        "differences": sum(only_base.values()) + sum(only_respin.values()),
        "examples": examples,
        "black boxes": black_boxes,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--respin", required=True)
    parser.add_argument("--top", default="ulpa")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--all-layers", action="store_true")
    args = parser.parse_args()
    scope = "layers" if args.all_layers else "layers below M1"
    start = time.time()
    problems = []

    try:
        names = read_layer_names(args.platform)
        unknown = sorted({name for name, _ in names.values() if group_of(name) is None})
        for name in unknown:
            problems.append(f"layer name {name} of the layer map is in no group")

        print(f"base   {args.base}")
        print(f"respin {args.respin}")
        base = read_layout(args.base, args.top)
        respin = read_layout(args.respin, args.top)
        if base[0].dbu != respin[0].dbu:
            raise Problem(f"database units differ: {base[0].dbu} in base, {respin[0].dbu} in respin")
        print(f"read in {time.time() - start:.0f} s, top cell {args.top}, database unit {base[0].dbu} um")

        present = set(base[2]) | set(respin[2])
        for number in sorted(present - set(names)):
            problems.append(f"layer {number_text(number)} of the GDS has no name in the layer map")
        below = [number for number in names if group_of(names[number][0]) == "below M1"]
        compared = [number for number in below if number in present]
        if args.all_layers:
            compared = sorted(number for number in present if number in names)
        not_compared = sorted(number for number in present if number in names and number not in compared)

        store = db.DeepShapeStore()
        store.threads = args.threads
        print()
        print(f"{'layer':<10} {'purpose':<9} {'gds':>7} {'base shapes':>12} {'differences':>12} {'diff um2':>10}")
        for number in compared:
            name, purpose = names[number]
            missing = [side for side, layout in (("base", base), ("respin", respin)) if number not in layout[2]]
            if missing:
                print(f"{name:<10} {purpose:<9} {number_text(number):>7} {'-':>12} {'-':>12} {'-':>10}")
                problems.append(f"{name} {purpose} {number_text(number)} is missing from the {missing[0]} GDS")
                continue
            result = compare_layer(store, base, respin, number)
            print(f"{name:<10} {purpose:<9} {number_text(number):>7} {result['shapes']:>12} "
                  f"{result['differences']:>12} {result['difference area']:>10.4f}", flush=True)
            if result["differences"]:
                problems.append(f"{name} {purpose} {number_text(number)}: {result['differences']} differences, "
                                f"{result['difference area']:.4f} um2")
        if not compared:
            problems.append(f"no {scope} in either GDS")

        placement = compare_placements(base, respin, compared)
        print(f"{'instances':<10} {'placed':<9} {'-':>7} {placement['instances']:>12} "
              f"{placement['differences']:>12} {'-':>10}")
        print()
        print(f"placements compared: {placement['cells']} cells that reach below M1 or have no layout")
        if placement["black boxes"]:
            print(f"black boxes, placement only: {' '.join(placement['black boxes'])}")
        print("not compared: " + ", ".join(label(names, number) for number in not_compared))
        if placement["differences"]:
            problems.append(f"instance placements: {placement['differences']} differences")
            for example in placement["examples"]:
                print(f"  {example}")
    except Problem as problem:
        problems.append(str(problem))
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")

    elapsed = time.time() - start
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL base layers: {len(problems)} problems in {elapsed:.0f} s")
        return 1
    print(f"PASS base layers: {len(compared)} {scope} and {placement['instances']} placements identical "
          f"in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
