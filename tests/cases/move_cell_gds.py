#!/usr/bin/env python3
# A copy of a GDS with one named cell instance moved along its row

import argparse
import fnmatch
import re
import sys

import klayout.db as db

INSTANCE_NAME = 1


def site_width(path):
    with open(path) as lef:
        match = re.search(r"^\s*SITE\s+(\S+).*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M)
    if not match:
        raise SystemExit(f"no SITE with a SIZE in {path}")
    return match.group(1), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="instance name or glob pattern")
    parser.add_argument("--site-lef", required=True, help="LEF with the placement SITE")
    parser.add_argument("--sites", type=int, default=1)
    parser.add_argument("--top", default="ulpa")
    args = parser.parse_args()

    site, width = site_width(args.site_lef)
    layout = db.Layout()
    layout.read(args.base)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no top cell {args.top} in {args.base}")

    # Only components carry a name, so vias never match
    matches = sorted((str(inst.property(INSTANCE_NAME)), inst) for inst in top.each_inst()
                     if inst.property(INSTANCE_NAME) is not None
                     and fnmatch.fnmatchcase(str(inst.property(INSTANCE_NAME)), args.instance))
    if not matches:
        raise SystemExit(f"no instance of {args.top} matches {args.instance}")
    name, inst = matches[0]
    if inst.cell.bbox().empty():
        raise SystemExit(f"{name} ({inst.cell.name}) has no layout to move")

    step = round(args.sites * width / layout.dbu)
    before = inst.trans
    inst.trans = db.Trans(step, 0) * before
    print(f"{name} ({inst.cell.name}) moved by {args.sites} {site} site(s) of {width} um: "
          f"{before.disp.to_dtype(layout.dbu)} to {inst.trans.disp.to_dtype(layout.dbu)}"
          + (f", first of {len(matches)} matches" if len(matches) > 1 else ""))

    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
