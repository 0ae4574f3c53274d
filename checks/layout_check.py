#!/usr/bin/env python3
# Utilization, Vt share, spares, spare flop hookup and pins of a ulpa layout stage

import argparse
import os
import re
import sys

# The import would leave a bytecode cache in checks/
sys.dont_write_bytecode = True
import floorplan_check as floorplan

SLVT_LIMIT = 35.0
VT_SUFFIXES = [("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R")]
SPARE_FLOP = re.compile(r"spare_(\d+)_flop_\d+$")
SPARE_GROUP = re.compile(r"spare_(\d+)_")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
NET = re.compile(r"^ *- (\S+)((?:\s+\( \S+ \S+ \))*)(?:\s+\+ USE (\w+))?", re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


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


# Nets of the DEF, without their routing
def read_nets(path):
    text = floorplan.read_text(path)
    header = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.find("\nEND NETS", header.end()) if header else -1
    if end < 0:
        raise floorplan.Unreadable(f"{path} has no NETS section")
    nets = {}
    for match in NET.finditer(text, header.end(), end):
        connections = [(floorplan.plain(inst), pin) for inst, pin in CONNECTION.findall(match.group(2))]
        nets[floorplan.plain(match.group(1))] = (connections, match.group(3) or "SIGNAL")
    if len(nets) != int(header.group(1)):
        raise floorplan.Unreadable(f"read {len(nets)} of the {header.group(1)} nets in {path}")
    return nets


class Connectivity:
    def __init__(self, layout, nets, sizes):
        self.master = {name: component[0] for name, component in layout["components"].items()}
        self.sizes = sizes
        self.use = {}
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.port_net = {}
        for net, (connections, use) in nets.items():
            self.use[net] = use
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                    self.port_net[pin] = net
                    continue
                if inst not in self.master:
                    raise floorplan.Unreadable(f"net {net} reaches {inst}, which is no component")
                self.pin_net[inst, pin] = net
                if pin in sizes.get(self.master[inst] + ":outputs", ()):
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def output(self, inst):
        pins = sorted(self.sizes.get(self.master[inst] + ":outputs", ()))
        return self.pin_net.get((inst, pins[0])) if len(pins) == 1 else None

    # Back from a net through repeaters and clock gates to an input port.
    # Returns the port (None if a logic cell, a tie or nothing drives the
    # path) and the cells passed, nearest first.
    def trace_back(self, net):
        path = []
        for _ in range(64):
            if net is None:
                return None, path
            drivers = self.drivers.get(net, [])
            if not drivers:
                return (self.ports.get(net) or [None])[0], path
            if len(drivers) > 1:
                return None, path + drivers[:1]
            inst, _pin = drivers[0]
            path.append((inst, self.master[inst]))
            if CLOCK_GATE.match(self.master[inst]):
                net = self.pin_net.get((inst, "CLK"))
            elif REPEATER.match(self.master[inst]):
                net = self.pin_net.get((inst, "A"))
            else:
                return None, path
        return None, path

    # Nets that a net reaches forward through repeaters
    def reach(self, net):
        reached = {net}
        frontier = [net]
        while frontier:
            frontier = [self.pin_net.get((inst, "Y")) for current in frontier
                        for inst, pin in self.loads.get(current, [])
                        if pin == "A" and REPEATER.match(self.master[inst])]
            frontier = [net for net in frontier if net is not None and net not in reached]
            reached.update(frontier)
        return reached


def inverted(path):
    return sum(1 for _, master in path if master.startswith(("INV", "CKINV"))) % 2 == 1


def check_spare_clock(flop, graph):
    net = graph.pin_net.get((flop, "CLK"))
    if net is None:
        return None, f"{flop} CLK is unconnected"
    root, path = graph.trace_back(net)
    gates = [inst for inst, master in path if CLOCK_GATE.match(master)]
    if gates:
        return None, f"{flop} clock passes clock gate {gates[0]} on net {net}"
    if not path or not REPEATER.match(path[0][1]) or graph.use.get(net) != "CLOCK":
        return None, f"{flop} clock net {net} is no leaf of the clock tree"
    if root != "clk_core":
        return None, f"{flop} clock on leaf {net} comes from {root or path[-1][0]}, not clk_core"
    if inverted(path):
        return None, f"{flop} clock is inverted on its way from clk_core"
    return net, None


# Chains traced forward from every scan_in port. A chain counts only if it
# ends on its own scan_out port without a fork.
def trace_chains(layout, graph):
    chains = {}
    problems = []
    for port in floorplan.bus(list(layout["pins"]), "scan_in"):
        index = port[len("scan_in["):-1]
        net = graph.port_net.get(port)
        traced = []
        seen = set()
        complete = False
        while net is not None:
            reached = graph.reach(net)
            following = [inst for current in reached for inst, pin in graph.loads.get(current, []) if pin == "SI"]
            if len(following) > 1 or following and following[0] in seen:
                problems.append(f"chain {index} forks or loops after {len(traced)} flops")
                break
            if not following:
                complete = any(f"scan_out[{index}]" in graph.ports.get(current, []) for current in reached)
                if not complete:
                    last = traced[-1] if traced else port
                    problems.append(f"chain {index} stops after {len(traced)} flops at {last}, short of scan_out[{index}]")
                break
            traced.append(following[0])
            seen.add(following[0])
            net = graph.output(following[0])
        chains[index] = (traced, complete)
    return chains, problems


# Why a spare flop is on no chain, if its own pins tell
def scan_input_fault(flop, graph):
    net = graph.pin_net.get((flop, "SI"))
    if net is None:
        return f"{flop} SI is unconnected"
    root, path = graph.trace_back(net)
    if root is not None:
        return None if root.startswith("scan_in[") else f"{flop} SI comes from port {root}"
    if not path:
        return f"{flop} SI net {net} has no driver"
    source, master = path[-1]
    if master.startswith("TIE"):
        return f"{flop} SI is tied by {source} on net {net}"
    if (source, "SI") not in graph.pin_net:
        return f"{flop} SI comes from {source} ({master}), not a scan flop"
    return None


def check_spare_flops(layout, nets, sizes):
    graph = Connectivity(layout, nets, sizes)
    flops = sorted((name for name in graph.master if SPARE_FLOP.match(name)),
                   key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    groups = {int(SPARE_GROUP.match(name).group(1)) for name in graph.master if SPARE_GROUP.match(name)}
    if not flops:
        return False, "no spare flops (spare_<group>_flop_<n>) in the layout"

    problems = []
    per_group = {}
    for flop in flops:
        per_group.setdefault(int(SPARE_FLOP.match(flop).group(1)), []).append(flop)
    short = sorted(group for group in groups if len(per_group.get(group, [])) != 2)
    if short:
        problems.append(f"{len(short)} spare groups do not hold two flops, such as spare_{short[0]}")

    # Clock leaves
    leaves = set()
    clock_problems = []
    for flop in flops:
        leaf, problem = check_spare_clock(flop, graph)
        if leaf:
            leaves.add(leaf)
        else:
            clock_problems.append(problem)

    # Scan chains
    chains, chain_problems = trace_chains(layout, graph)
    chained = {flop for traced, complete in chains.values() if complete for flop in traced}
    unchained = {}
    for flop in flops:
        enable_root, enable_path = graph.trace_back(graph.pin_net.get((flop, "SE")))
        if enable_root != "scan_en" or inverted(enable_path):
            unchained[flop] = f"{flop} SE does not come from scan_en"
        elif flop not in chained:
            unchained[flop] = scan_input_fault(flop, graph)
    scan_problems = [cause for cause in unchained.values() if cause]
    others = [flop for flop, cause in unchained.items() if not cause]
    if others:
        scan_problems.append(f"{len(others)} more spare flops are on no complete chain, such as {others[0]}")
    if unchained:
        scan_problems += chain_problems
    problems += clock_problems + scan_problems

    counts = (f"{len(flops) - len(clock_problems)} on ungated clk_core leaves, "
              f"{len(flops) - len(unchained)} on scan chains, of {len(flops)}")
    if problems:
        return False, f"{counts}; " + "; ".join(problems[:5])
    scan_total = sum(len(traced) for traced, _ in chains.values())
    return True, (f"{counts} in {len(groups)} groups; {len(leaves)} leaves, "
                  f"{len(chains)} chains of {scan_total} flops traced from scan_in to scan_out")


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
        nets = read_nets(arguments.def_file)
    except (floorplan.Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        results.append(("input", False, f"cannot read {arguments.def_file}: {error}"))
    else:
        print(f"layout {arguments.def_file}")
        items = [("utilization", lambda: check_utilization(layout, sizes, settings)),
                 ("SLVT share", lambda: check_vt(layout, sizes)),
                 ("spares", lambda: check_spares(layout, sizes, settings)),
                 ("spare flops", lambda: check_spare_flops(layout, nets, sizes)),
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
