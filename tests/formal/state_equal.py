#!/usr/bin/env python3
"""Write one assertion per register of a module: equal in both miter copies."""

import argparse
import json
import sys


def registers(module):
    q_bits = set()
    memories = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind.startswith("$mem"):
            name = cell["parameters"]["MEMID"].lstrip("\\")
            memories[name] = int(cell["parameters"]["SIZE"], 2)
        elif "ff" in kind:
            q_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    names = []
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if bits and all(bit in q_bits for bit in bits):
            names.append(name)
    return sorted(names), memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("module")
    parser.add_argument("output")
    parser.add_argument("--except", dest="skip", default="")
    args = parser.parse_args()

    with open(args.json) as handle:
        module = json.load(handle)["modules"][args.module]
    names, memories = registers(module)

    skip = [name for name in args.skip.split(",") if name]
    missing = [name for name in skip if name not in names and name not in memories]
    if missing:
        sys.exit(f"state_equal: no register {', '.join(missing)} in {args.module}")

    lines = []
    for name in names:
        if name not in skip:
            lines.append(f"assert (u_design.{name} == u_mutant.{name});")
    for name, size in sorted(memories.items()):
        if name not in skip:
            for index in range(size):
                lines.append(f"assert (u_design.{name}[{index}] == u_mutant.{name}[{index}]);")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"state_equal: {len(lines)} registers compared, {len(skip)} left out")


if __name__ == "__main__":
    main()
