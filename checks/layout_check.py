#!/usr/bin/env python3
# Utilization, Vt share, spares and pins of a ulpa layout stage

import argparse
import os
import sys

# The import would leave a bytecode cache in checks/
sys.dont_write_bytecode = True
import floorplan_check as floorplan

SLVT_LIMIT = 35.0
VT_SUFFIXES = [("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R")]


def cell_class(sizes, master):
    name = sizes.get(master + ":class")
    if name is None:
        raise floorplan.Unreadable(f"no LEF class of {master}")
    return name


# Fill and decap cells (LEF class CORE SPACER) come in after routing and
# would count as cells in every item below, so they are taken out first.
def without_fill(layout, sizes):
    kept = dict(layout)
    kept["components"] = {name: component for name, component in layout["components"].items()
                          if cell_class(sizes, component[0]) != "CORE SPACER"}
    return kept


def fill_count(layout, sizes):
    return sum(1 for master, *_ in layout["components"].values() if cell_class(sizes, master) == "CORE SPACER")


def check_utilization(layout, sizes, settings):
    ok, detail = floorplan.check_utilization(without_fill(layout, sizes), sizes, settings)
    return ok, f"{detail}; {fill_count(layout, sizes)} fill and decap cells left out"


# Standard cells are every LEF class CORE cell (ties included) other than
# taps and fill. Macros are class BLOCK and do not count.
def check_vt(layout, sizes):
    counts = {vt: 0 for vt, _ in VT_SUFFIXES}
    areas = {vt: 0.0 for vt, _ in VT_SUFFIXES}
    other = []
    for name, (master, *_rest) in layout["components"].items():
        kind = cell_class(sizes, master)
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        vt = next((vt for vt, suffix in VT_SUFFIXES if master.endswith(suffix)), None)
        if vt is None:
            other.append(master)
            continue
        counts[vt] += 1
        areas[vt] += sizes[master][0] * sizes[master][1]
    total = sum(counts.values())
    if other:
        return False, f"{len(other)} standard cells of no known Vt, such as {other[0]}"
    if total == 0:
        return False, "no standard cells"
    share = 100.0 * counts["SLVT"] / total
    area_share = 100.0 * areas["SLVT"] / sum(areas.values())
    mix = ", ".join(f"{vt} {100.0 * counts[vt] / total:.1f}%" for vt, _ in VT_SUFFIXES if vt != "SLVT")
    detail = (f"{counts['SLVT']} of {total} standard cells are SLVT ({share:.1f}%, {area_share:.1f}% of their area), "
              f"limit {SLVT_LIMIT:.0f}%; {mix}; taps, fill, decap and macros not counted")
    return share <= SLVT_LIMIT, detail


def check_spares(layout, sizes, settings):
    return floorplan.check_spares(without_fill(layout, sizes), sizes, settings)


def main():
    parser = argparse.ArgumentParser(description="Holds a ulpa layout stage to its area, Vt, spare and pin targets.")
    parser.add_argument("--def", dest="def_file", default="build/ulpa/layout/final.def")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.tcl"))
    arguments = parser.parse_args()

    results = []
    try:
        settings = floorplan.read_config(arguments.config)
        sizes = floorplan.library_sizes(settings)
        layout = floorplan.read_def(arguments.def_file)
    except (floorplan.Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        results.append(("input", False, f"cannot read {arguments.def_file}: {error}"))
    else:
        print(f"layout {arguments.def_file}")
        items = [("utilization", lambda: check_utilization(layout, sizes, settings)),
                 ("SLVT share", lambda: check_vt(layout, sizes)),
                 ("spares", lambda: check_spares(layout, sizes, settings)),
                 ("pins", lambda: floorplan.check_pins(layout, settings))]
        for item, check in items:
            try:
                results.append((item,) + check())
            except (floorplan.Unreadable, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
                results.append((item, False, f"cannot run: {error}"))

    for item, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    failed = sum(1 for _, ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
