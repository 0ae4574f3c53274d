#!/usr/bin/env python3
"""Wiring of a metal-only respin: splice the rerouted nets into the layout, and
compare the result with the base layout."""

import argparse
import re
import sys


def sections(path):
    """Header lines and the statements of each section, by name, in file order."""
    parts = []
    current = None
    with open(path) as stream:
        for line in stream:
            start = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|VIAS|GROUPS|REGIONS) (\d+) ;", line)
            if start:
                current = {"name": start.group(1), "statements": [], "open": None}
                parts.append(current)
                continue
            if current and line.startswith(f"END {current['name']}"):
                current = None
                parts.append(line)
                continue
            if current is None:
                parts.append(line)
                continue
            if current["open"] is None:
                if not line.strip():
                    continue
                current["open"] = [line]
            else:
                current["open"].append(line)
            if line.rstrip().endswith(";"):
                text = "".join(current["open"])
                name = re.match(r"^\s*-\s+(\S+)", text)
                current["statements"].append((name.group(1) if name else text, text))
                current["open"] = None
    return parts


def statements(parts, section):
    for part in parts:
        if isinstance(part, dict) and part["name"] == section:
            return part["statements"]
    raise SystemExit(f"FAIL no {section} section")


def write(parts, path):
    with open(path, "w") as stream:
        for part in parts:
            if isinstance(part, dict):
                stream.write(f"{part['name']} {len(part['statements'])} ;\n")
                for _, text in part["statements"]:
                    stream.write(text)
            else:
                stream.write(part)


def read_names(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def splice(args):
    changed = read_names(args.nets)
    layout = sections(args.layout)
    routed = {name: text for name, text in statements(sections(args.routed), "NETS") if name in changed}
    missing = sorted(changed - set(routed))
    if missing:
        raise SystemExit(f"FAIL rerouted nets missing from {args.routed}: {' '.join(missing[:10])}")
    nets = statements(layout, "NETS")
    replaced = 0
    for position, (name, text) in enumerate(nets):
        if name in routed:
            nets[position] = (name, routed[name])
            replaced += 1
    if replaced != len(changed):
        raise SystemExit(f"FAIL {replaced} of {len(changed)} rerouted nets found in {args.layout}")
    write(layout, args.out)
    print(f"spliced {replaced} rerouted nets into {args.out}")
    return 0


# Each held item of the base must stand in the respin as it was
def compare(args):
    changed = read_names(args.nets)
    base, respin = sections(args.base), sections(args.respin)
    failed = False
    for section, allowed in (("COMPONENTS", set()), ("PINS", set()), ("SPECIALNETS", set()), ("NETS", changed)):
        old = dict(statements(base, section))
        new = dict(statements(respin, section))
        added = sorted(set(new) - set(old) - allowed)
        removed = sorted(set(old) - set(new))
        differ = sorted(name for name in old if name in new and name not in allowed and old[name] != new[name])
        kept = sum(1 for name in old if name in new and name not in allowed and old[name] == new[name])
        rerouted = sum(1 for name in new if name in allowed)
        if added or removed or differ:
            failed = True
            sample = ", ".join((added + removed + differ)[:5])
            print(f"FAIL {section.lower()}: {len(added)} added, {len(removed)} removed, {len(differ)} changed ({sample})")
        else:
            extra = f", {rerouted} rerouted" if allowed else ""
            print(f"PASS {section.lower()}: {kept} as in the base{extra}")
    print("FAIL held layout" if failed else "PASS held layout")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    joined = commands.add_parser("splice")
    joined.add_argument("--layout", required=True, help="DEF with the changed nets unrouted")
    joined.add_argument("--routed", required=True, help="DEF in which the changed nets were routed")
    joined.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    joined.add_argument("--out", required=True)
    checked = commands.add_parser("compare")
    checked.add_argument("--base", required=True)
    checked.add_argument("--respin", required=True)
    checked.add_argument("--nets", required=True)
    args = parser.parse_args()
    return splice(args) if args.command == "splice" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
