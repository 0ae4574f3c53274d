#!/usr/bin/env python3
# Bad layouts for the fault targets of the own checks, made from a good DEF

import argparse
import re
import sys


def placement(statement):
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
    if not match:
        raise SystemExit(f"no placement in: {statement[:120]}")
    return match


def find_statement(text, section, name):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        raise SystemExit(f"no {section} section")
    match = re.search(rf"^\s*- {re.escape(name)} .*?;", body.group(1), re.S | re.M)
    if not match:
        raise SystemExit(f"no {name} in {section}")
    start = body.start(1) + match.start()
    return start, start + len(match.group(0))


# Two pins trade places, which breaks the order on their edge
def swap_pins(text, first, second):
    spans = sorted([find_statement(text, "PINS", first), find_statement(text, "PINS", second)])
    statements = [text[start:end] for start, end in spans]
    places = [placement(statement) for statement in statements]
    swapped = [statement[:place.start()] + other.group(0) + statement[place.end():]
               for statement, place, other in zip(statements, places, reversed(places))]
    (start_a, end_a), (start_b, end_b) = spans
    return text[:start_a] + swapped[0] + text[end_a:start_b] + swapped[1] + text[end_b:]


# A component goes to the die corner farthest from where it stands, 5 um in
def move_far(text, name):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not die or not units:
        raise SystemExit("no DIEAREA or UNITS")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    inset = 5 * int(units.group(1))
    start, end = find_statement(text, "COMPONENTS", name)
    statement = text[start:end]
    place = placement(statement)
    x, y = int(place.group(2)), int(place.group(3))
    far_x = x0 + inset if x - x0 > x1 - x else x1 - inset
    far_y = y0 + inset if y - y0 > y1 - y else y1 - inset
    moved = f"+ {place.group(1)} ( {far_x} {far_y} )"
    print(f"{name} moved from ( {x} {y} ) to ( {far_x} {far_y} )")
    return text[:start] + statement[:place.start()] + moved + statement[place.end():] + text[end:]


# Every given cell of RVT or LVT becomes its SLVT twin, taps aside
def slvt_every(text, step):
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise SystemExit("no COMPONENTS section")
    seen = 0

    def swap(match):
        nonlocal seen
        if match.group(2).startswith("TAPCELL"):
            return match.group(0)
        seen += 1
        if seen % step:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "

    pattern = re.compile(r"^(\s*- \S+ )(\w+)_ASAP7_75t_[RL] ", re.M)
    changed = pattern.sub(swap, body.group(1))
    print(f"{seen // step} of {seen} RVT and LVT cells made SLVT")
    return text[:body.start(1)] + changed + text[body.end(1):]


# Net connections
def section_span(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        raise SystemExit(f"no {section} section")
    return body.start(1), body.end(1)


def connection_net(text, span, connection):
    position = text.find(connection, *span)
    if position < 0:
        raise SystemExit(f"no net holds {connection}")
    line_start = text.rfind("\n", span[0], position) + 1
    while not text[line_start:position].lstrip().startswith("- "):
        line_start = text.rfind("\n", span[0], line_start - 1) + 1
    return text[line_start:position].split()[1], position


# A pin leaves its net for another one, routing untouched
def move_pin(text, instance, pin, net):
    span = section_span(text, "NETS")
    connection = f"( {instance} {pin} )"
    old_net, position = connection_net(text, span, connection)
    target = re.compile(rf"^ *- {re.escape(net)}(?= )", re.M).search(text, *span)
    if not target:
        raise SystemExit(f"no net {net}")
    if old_net == net:
        raise SystemExit(f"{instance} {pin} is on {net} already")
    edits = sorted([(position, position + len(connection) + 1, ""), (target.end(), target.end(), f" {connection}")],
                   reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    print(f"{instance} {pin} moved from {old_net} to {net}")
    return text


# A flop's clock pin moves onto the first tree leaf behind a clock gate
def gate_clock(text, flop):
    start, end = section_span(text, "COMPONENTS")
    masters = dict(re.findall(r"^ *- (\S+) (\S+)", text[start:end], re.M))
    span = section_span(text, "NETS")
    for gate in (name for name, master in masters.items() if master.startswith("ICG")):
        gated, position = connection_net(text, span, f"( {gate} GCLK )")
        statement = text[position:text.find(";", position)]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if pin == "A" and masters.get(instance, "").startswith("BUF"):
                leaf, _ = connection_net(text, span, f"( {instance} Y )")
                print(f"{leaf} is driven by {instance} behind clock gate {gate}")
                return move_pin(text, flop, "CLK", leaf)
    raise SystemExit("no clock gate drives a tree buffer")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF with pins or a component moved, cells made SLVT, or a pin on another net.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap-pins", nargs=2, metavar="PIN")
    parser.add_argument("--move-far", metavar="COMPONENT")
    parser.add_argument("--slvt-every", type=int, metavar="STEP")
    parser.add_argument("--move-pin", nargs=3, metavar=("INSTANCE", "PIN", "NET"))
    parser.add_argument("--gate-clock", metavar="FLOP")
    arguments = parser.parse_args()
    if not any([arguments.swap_pins, arguments.move_far, arguments.slvt_every, arguments.move_pin, arguments.gate_clock]):
        parser.error("nothing to change")

    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.swap_pins:
        text = swap_pins(text, *arguments.swap_pins)
        print(f"pins {' and '.join(arguments.swap_pins)} swapped")
    if arguments.move_far:
        text = move_far(text, arguments.move_far)
    if arguments.slvt_every:
        text = slvt_every(text, arguments.slvt_every)
    if arguments.move_pin:
        text = move_pin(text, *arguments.move_pin)
    if arguments.gate_clock:
        text = gate_clock(text, arguments.gate_clock)
    with open(arguments.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
