#!/usr/bin/env python3
"""Spare-cell patch of a small logic change: the change's own logic, synthesized from spare kinds,
put on spare gates, its inputs found in the routed netlist by function, and the readers of the nets
that it replaces moved to its outputs."""

import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_map  # noqa: E402
from eco_map import Failure, pack  # noqa: E402

PORT_BIT = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True, help="reference of the RTL before the patch as JSON")
    parser.add_argument("--patched", required=True, help="reference of the patched RTL as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--logic", required=True, help="netlist of the change's logic in spare kinds")
    parser.add_argument("--scope", required=True, help="instance path of the unit that the change is in")
    parser.add_argument("--rename", action="append", default=[],
                        help="PORT=NET or PORT=NET@OFFSET: the RTL net of a port whose name differs")
    parser.add_argument("--data-of", action="append", default=[],
                        help="PORT=REGISTER: a port read from the data pins of a register of the netlist")
    parser.add_argument("--data-out", action="append", default=[],
                        help="PORT=REGISTER@INDEX: an output that replaces the data pin of a register of the netlist")
    parser.add_argument("--old", action="append", default=[],
                        help="PORT=EXPR: an output that replaces the nets carrying EXPR of the RTL before the patch, "
                        "an AND of NET@INDEX or ~NET@INDEX of the unit, where the patched RTL has no net of its own")
    parser.add_argument("--within", action="append", default=[],
                        help="PORT=NET: only readers in the fan-in of the nets that carry this RTL net of the unit move")
    parser.add_argument("--care", action="append", default=[],
                        help="NET=VALUE: compare the outputs only where this RTL net of the unit has the value")
    parser.add_argument("--replace", action="append", required=True,
                        help="output port whose RTL net's readers move to the new logic")
    parser.add_argument("--name", required=True, help="prefix of the new nets")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE of the netlist")
    parser.add_argument("--spare-register", action="append", default=[],
                        help="PREFIX=REGISTER: the spare flop of an earlier change, found by the prefix of its data net, and its RTL register")
    parser.add_argument("--gate-limit", type=int, default=29)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault", choices=["gate", "pins"],
                        help="gate: the first new gate reads a wrong net; pins: one reader stays on the old net")
    args = parser.parse_args()

    lines = []

    def note(text):
        print(text)
        lines.append(text)

    library = eco_map.read_liberty(args.liberty)
    netlist = eco_map.Netlist(args.netlist, library)
    base = eco_map.Reference(args.base, args.top)
    patched = eco_map.Reference(args.patched, args.top)
    # A spare flop that an earlier change took stands in the netlist under
    # its RTL register's name, so that it is a source and a register to
    # check like the others
    real_name = {}
    for item in args.spare_register:
        prefix, register = item.split("=", 1)
        flops = [name for name, (kind, pins) in netlist.instances.items()
                 if eco_map.SPARE_NAME.match(name) and library.get(kind, {}).get("sequential")
                 and pins.get("D", "").startswith(f"{prefix}_")]
        if len(flops) != 1:
            raise Failure(f"{len(flops)} spare flops read a net of {prefix}, not one")
        source = (flops[0], "D")
        stand_in = f"{register}$_DFF_P_"
        kind, pins = netlist.instances.pop(source[0])
        netlist.instances[stand_in] = (kind, pins)
        real_name[stand_in] = source[0]
        for pin, pin_net in pins.items():
            if netlist.driver.get(pin_net) == (source[0], pin):
                netlist.driver[pin_net] = (stand_in, pin)
            netlist.loads[pin_net] = [(stand_in if name == source[0] else name, load_pin)
                                      for name, load_pin in netlist.loads.get(pin_net, [])]
    registers = eco_map.register_outputs(netlist)
    logic = eco_map.Netlist(args.logic, library)
    note(f"netlist: {len(netlist.instances)} instances, {len(registers)} register bits")

    # RTL bits of the ports
    renamed = {}
    for item in args.rename:
        port, target = item.split("=", 1)
        net, _, offset = target.partition("@")
        renamed[port] = (net, int(offset or 0))

    def rtl_bit(reference, port_bit):
        found = PORT_BIT.match(port_bit)
        port, index = found.group(1), int(found.group(2) or 0)
        net, offset = renamed.get(port, (port, 0))
        name = f"{args.scope}.{net}"
        bits = reference.bits(name)
        if offset + index >= len(bits) or not isinstance(bits[offset + index], int):
            raise Failure(f"{name}[{offset + index}] is no net bit")
        return bits[offset + index], f"{name}[{offset + index}]"

    # The logic's gates, buffers folded into the nets that they repeat
    alias = {}
    gates = []
    for name, (kind, pins) in logic.instances.items():
        cell = library.get(kind)
        if cell is None or cell["sequential"]:
            raise Failure(f"the change's logic holds {name} ({kind}), which is no combinational cell")
        found = eco_map.GATE_KIND.match(kind)
        if found is None:
            raise Failure(f"no kind for {kind}")
        output_pin = next(pin for pin, data in cell["pins"].items() if data.get("direction") == "output")
        inputs = [(pin, pins[pin]) for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        if found.group(1) == "BUF":
            alias[pins[output_pin]] = inputs[0][1]
            continue
        gates.append((found.group(1), kind, inputs, output_pin, pins[output_pin]))

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    outputs = [port for port, direction in logic.ports.items() if direction == "output"]
    data_out = {}
    for item in args.data_out:
        port, target = item.split("=", 1)
        register, _, index = target.partition("@")
        data_out[port] = (register, int(index or 0))
    old_expressions = dict(item.split("=", 1) for item in args.old)
    wanted = set(args.replace) | set(data_out) | set(old_expressions)
    replaced = [port for port in outputs if PORT_BIT.match(port).group(1) in wanted]
    if len(replaced) == 0 or {PORT_BIT.match(port).group(1) for port in replaced} != wanted:
        raise Failure(f"the logic has no output {', '.join(sorted(wanted))}")

    def register_instance(register, index):
        flops = [name for name in netlist.instances if eco_map.REGISTER_NAME.match(name)
                 and eco_map.REGISTER_NAME.match(name).group(1) == f"{args.scope}.{register}"
                 and int(eco_map.REGISTER_NAME.match(name).group(2) or 0) == index]
        if len(flops) != 1 or "D" not in netlist.instances[flops[0]][1]:
            raise Failure(f"{len(flops)} registers of {args.scope}.{register}[{index}] in the netlist")
        return flops[0]

    # Gates that the replaced outputs need, inputs first
    driver = {output: number for number, (_, _, _, _, output) in enumerate(gates)}
    needed, order = set(), []

    def visit(net):
        net = resolve(net)
        number = driver.get(net)
        if number is None or number in needed:
            return
        needed.add(number)
        for _, source in gates[number][2]:
            visit(source)
        order.append(number)

    for port in replaced:
        visit(port)
    inputs_used = sorted({resolve(net) for number in order for _, net in gates[number][2]
                          if resolve(net) not in driver})
    for net in inputs_used:
        if logic.ports.get(net) != "input":
            raise Failure(f"the logic reads {net}, which is neither a gate nor an input port")
    for port in replaced:
        if resolve(port) not in driver and logic.ports.get(resolve(port)) != "input":
            raise Failure(f"output {port} has no driver in the logic")
    note(f"logic: {len(order)} gates for {', '.join(replaced)}, reading {len(inputs_used)} input bits")

    # Ports read from a register's data pins
    data_of = dict(item.split("=", 1) for item in args.data_of)
    data_nets = {}
    for port in inputs_used:
        found = PORT_BIT.match(port)
        if found.group(1) not in data_of:
            continue
        index = int(found.group(2) or 0)
        register = data_of[found.group(1)]
        data_nets[port] = netlist.instances[register_instance(register, index)][1]["D"]

    # Random state on the support of the inputs and the old outputs
    input_bits = {port: rtl_bit(base, port) for port in inputs_used if port not in data_nets}
    old_bits = {port: rtl_bit(base, port) for port in replaced if port not in data_out and port not in old_expressions}
    literals = {}
    for port, text in old_expressions.items():
        literals[port] = []
        for literal in text.split("&"):
            literal = literal.strip()
            negated = literal.startswith("~")
            name, _, index = literal.lstrip("~").partition("@")
            bits = base.bits(f"{args.scope}.{name}")
            literals[port].append((bits[int(index or 0)], negated))
    count = args.patterns
    full = (1 << count) - 1
    within = collections.defaultdict(list)
    for item in args.within:
        port, name = item.split("=", 1)
        within[port].append(rtl_bit(base, name))
    cone_cells, sources = base.cone([bit for bit, _ in list(input_bits.values()) + list(old_bits.values())]
                                    + [bit for items in literals.values() for bit, _ in items]
                                    + [bit for items in within.values() for bit, _ in items])
    generator = numpy.random.default_rng(args.seed)
    arrays = eco_map.random_state(base, sources, count, generator)
    known = {}
    missing = []
    for bit in sources:
        nets = eco_map.source_nets(base, netlist, registers, bit)
        if not nets:
            missing.append(bit)
            continue
        for net, inverted in nets:
            known[net] = pack(~arrays[bit] if inverted else arrays[bit])
    if missing:
        label = sorted(base.names.get(missing[0], [(str(missing[0]), 0)]))[0]
        raise Failure(f"{len(missing)} source bits have no register or port in the netlist, such as {label[0]}[{label[1]}]")
    constants = {}
    for item in args.constant:
        port, number = item.split("=")
        constants[port] = int(number)
    for name, (kind, pins) in netlist.instances.items():
        for pin, net in pins.items():
            entry = netlist.function(kind, pin) if library.get(kind) else None
            if entry is not None and not entry[1]:
                constants[net] = entry[0](1)
    known.update({net: full if number else 0 for net, number in constants.items()})
    values = netlist.closure(known, full)
    reference_values = base.evaluate(cone_cells, dict(arrays), count)
    by_signature = collections.defaultdict(list)
    for net, signature in values.items():
        by_signature[signature].append(net)
    note(f"signatures: {count} patterns on {len(sources)} source bits, {len(values)} nets of the netlist")

    def driver_kind(net):
        source = netlist.driver.get(net, ("<port>", ""))
        return netlist.instances[source[0]][0] if source[0] in netlist.instances else ""

    # Each input on the net that carries it, or its complement through a
    # spare inverter; registers and strong drivers first
    plan = []
    net_of = {}
    inverted_inputs = []
    for port in inputs_used:
        if port in data_nets:
            net_of[port] = data_nets[port]
            note(f"input {port}: the data pin of {args.scope}.{data_of[PORT_BIT.match(port).group(1)]} on {data_nets[port]}")
            continue
        bit, label = input_bits[port]
        signature = pack(reference_values[bit])
        if signature in (0, full):
            raise Failure(f"{label} is constant on the random states, so no net can be told to carry it")
        choice = None
        for negated in (False, True):
            listed = by_signature.get(signature ^ full if negated else signature, [])
            usable = [net for net in listed if not eco_map.WEAK_DRIVER.match(driver_kind(net))]
            if usable:
                choice = (min(usable, key=lambda net: (net not in known, len(netlist.loads.get(net, [])), net)), negated)
                break
        if choice is None:
            raise Failure(f"no net of the netlist carries {label}")
        if choice[1]:
            inverted_inputs.append((port, choice[0]))
            net_of[port] = None
        else:
            net_of[port] = choice[0]
        note(f"input {port}: {label} on {'~' if choice[1] else ''}{choice[0]}")

    # Gates in the fan-in of the logic's inputs keep their old nets, since
    # the inputs are as in the base and a move there would close a loop
    input_gates = set()
    for net in {net for net in net_of.values() if net} | {net for _, net in inverted_inputs}:
        order_in, _ = netlist.cone(net, set(known))
        for net_in in order_in:
            gate_in = netlist.driver.get(net_in)
            if gate_in and gate_in[0] != "<port>":
                input_gates.add(gate_in[0])

    # Nets that carry the old outputs, and the readers that move
    moves = []
    new_names = {}
    for port in replaced:
        if port in data_out:
            flop = register_instance(*data_out[port])
            moves.append((flop, "D", netlist.instances[flop][1]["D"], port, False))
            note(f"output {port}: the data pin of {flop}")
            continue
        if port in old_expressions:
            signature, label = full, old_expressions[port]
            for bit, negated in literals[port]:
                signature &= pack(reference_values[bit]) ^ (full if negated else 0)
        else:
            bit, label = old_bits[port]
            signature = pack(reference_values[bit])
        if signature in (0, full):
            raise Failure(f"{label} is constant on the random states, so no net can be told to carry it")
        carriers = {net: False for net in by_signature.get(signature, [])}
        carriers.update({net: True for net in by_signature.get(signature ^ full, [])})
        carriers = {net: negated for net, negated in carriers.items() if net not in constants}
        if not carriers:
            raise Failure(f"no net of the netlist carries the old {label}")
        # Readers in the fan-in of the nets that carry the enclosing RTL net
        inside = None
        if port in within:
            ends = []
            for bit, enclosing in within[port]:
                found = by_signature.get(pack(reference_values[bit]), []) + by_signature.get(full ^ pack(reference_values[bit]), [])
                if not found:
                    raise Failure(f"no net of the netlist carries {enclosing}")
                ends += found
            enclosing = ", ".join(label for _, label in within[port])
            inside = set()
            for end in ends:
                order_in, _ = netlist.cone(end, set(carriers) | set(known))
                for net_in in order_in:
                    gate_in = netlist.driver.get(net_in)
                    if gate_in and gate_in[0] != "<port>":
                        inside.add(gate_in[0])
            note(f"readers of {label} move only inside the fan-in of {enclosing} ({', '.join(ends)}), "
                 f"{len(inside)} gates")
        for net, negated in sorted(carriers.items()):
            for instance, pin in sorted(netlist.loads.get(net, [])):
                kind, pins = netlist.instances[instance]
                cell = library.get(kind)
                if cell is None or (inside is not None and instance not in inside):
                    continue
                if instance in input_gates:
                    note(f"kept: {instance}/{pin} on {net}, in the fan-in of an input")
                    continue
                outputs_of = [pins.get(name) for name, data in cell["pins"].items() if data.get("direction") == "output"]
                # A buffer or inverter inside the old net's tree keeps its
                # input: its readers move themselves.
                if not cell["sequential"] and all(output in carriers for output in outputs_of if output):
                    continue
                moves.append((instance, pin, net, port, negated))
        note(f"output {port}: {label} on " + ", ".join(f"{'~' if negated else ''}{net}"
                                                       for net, negated in sorted(carriers.items())))
    if not moves:
        raise Failure("no reader of the old outputs to move")

    # Gates of the plan
    def new_net(kind_label):
        name = f"eco_{args.name}_{len(new_names)}"
        new_names[name] = kind_label
        return name

    masters = {}
    per_group = collections.Counter()
    groups = collections.defaultdict(dict)
    for name, (kind, pins) in netlist.instances.items():
        matched, kind_found = eco_map.SPARE_NAME.match(name), eco_map.GATE_KIND.match(kind)
        if matched and kind_found:
            groups[int(matched.group(1))][matched.group(2)] = kind_found.group(1)
            masters.setdefault(kind_found.group(1), kind)
    if not groups:
        raise Failure("no spare groups in the netlist")
    per_group = collections.Counter(groups[min(groups)].values())
    for port, net in inverted_inputs:
        output = new_net("inverted input")
        plan.append(("INV", masters["INV"], [("A", net)], "Y", output))
        net_of[port] = output
    for number in order:
        kind, _, pins, output_pin, output = gates[number]
        if kind not in masters:
            raise Failure(f"the spare groups hold no {kind}")
        net_of[output] = new_net(kind)
        connections = []
        for pin, net in pins:
            net = resolve(net)
            connections.append((pin, net_of[net]))
        plan.append((kind, masters[kind], connections, output_pin, net_of[output]))
    complements = {}
    for instance, pin, net, port, negated in moves:
        if negated and port not in complements:
            output = new_net("complement")
            plan.append(("INV", masters["INV"], [("A", net_of[resolve(port)])], "Y", output))
            complements[port] = output
    if args.fault == "gate":
        kind, master, connections, output_pin, output = plan[0]
        # another input of the logic, whose value differs
        right = connections[0][1]
        wrong = next(net for net in sorted(set(net_of[port] for port in inputs_used))
                     if net not in dict(connections).values() and values.get(net) not in (None, values.get(right)))
        note(f"fault: {output} reads {wrong} in place of {connections[0][1]}")
        plan[0] = (kind, master, [(connections[0][0], wrong)] + connections[1:], output_pin, output)
    if len(plan) > args.gate_limit:
        raise Failure(f"{len(plan)} gates, over the limit of {args.gate_limit}")
    used = collections.Counter(gate[0] for gate in plan)
    group_count = max(-(-number // per_group[kind]) for kind, number in used.items())

    patch_moves = [(instance, pin, net, complements[port] if negated else net_of[resolve(port)])
                   for instance, pin, net, port, negated in moves]
    if args.fault == "pins":
        note(f"fault: {patch_moves[0][0]}/{patch_moves[0][1]} stays on {patch_moves[0][2]}")
        patch_moves = patch_moves[1:]

    # The new outputs against the patched RTL on random states of its
    # registers
    undo = eco_map.apply_patch(netlist, plan, patch_moves)
    next_state = {}
    for cell in patched.cells.values():
        if cell["type"] in eco_map.STATE_CELLS and "Q" in cell["connections"] and "D" in cell["connections"]:
            for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                next_state[q_bit] = d_bit
    new_bits = {}
    for port in replaced:
        if port in old_expressions:
            continue
        if port in data_out:
            register, index = data_out[port]
            bits = patched.bits(f"{args.scope}.{register}")
            if not isinstance(next_state.get(bits[index]), int):
                raise Failure(f"{args.scope}.{register}[{index}] has no register in the patched RTL")
            new_bits[port] = (next_state[bits[index]], f"the next {args.scope}.{register}[{index}]")
        else:
            new_bits[port] = rtl_bit(patched, port)
    care_bits = []
    for item in args.care:
        name, number = item.split("=")
        bits = patched.bits(f"{args.scope}.{name}" if f"{args.scope}.{name}" in patched.netnames else name)
        if len(bits) != 1:
            raise Failure(f"{args.scope}.{name} is not one bit")
        care_bits.append((bits[0], int(number)))
    cells, new_sources = patched.cone([bit for bit, _ in new_bits.values()] + [bit for bit, _ in care_bits])
    trial = eco_map.random_state(patched, new_sources, count, generator)
    local = {net: full if number else 0 for net, number in constants.items()}
    for bit in new_sources:
        nets = eco_map.source_nets(patched, netlist, registers, bit)
        if not nets:
            undo()
            raise Failure("a source of the new outputs has no register or port in the netlist")
        for net, inverted in nets:
            local[net] = pack(~trial[bit] if inverted else trial[bit])
    expected = patched.evaluate(cells, dict(trial), count)
    care = full
    for bit, number in care_bits:
        care &= pack(expected[bit]) if number else full ^ pack(expected[bit])
    if care == 0:
        undo()
        raise Failure("no random state lies where the outputs are compared")
    reached = netlist.closure(local, full)
    failed = False
    for port in new_bits:
        bit, label = new_bits[port]
        value = reached.get(net_of[resolve(port)])
        if value is None or (value ^ pack(expected[bit])) & care:
            note(f"FAIL outputs: {net_of[resolve(port)]} is not the patched {label} on {count} random states")
            failed = True
    if not new_bits:
        note("outputs: none has a net of its own in the patched RTL, so the registers behind them decide")
    elif not failed:
        note(f"PASS outputs: the new nets equal the patched {', '.join(label for _, label in new_bits.values())} "
             f"on {count} random states")

    # Registers behind the moved pins
    targets = eco_map.affected_registers(netlist, {instance for instance, _, _, _ in patch_moves}
                                         | {instance for instance, _, _, _, _ in moves})
    # The states where the outputs are compared hold for the registers too
    focus = {}
    for bit, number in care_bits:
        for key in eco_map.register_keys(patched, bit) + patched.names.get(bit, []):
            focus[key] = numpy.full(count, bool(number))
    if not targets:
        undo()
        raise Failure("no register lies behind the moved pins")
    differ = eco_map.register_mismatches(netlist, patched, registers, targets, constants, count, generator, focus)
    undo()
    if differ:
        note(f"FAIL registers: {len(differ)} of the {len(targets)} registers behind the change differ from the "
             f"patched RTL on {count} random states ({', '.join(differ[:3])})")
        failed = True
    else:
        note(f"PASS registers: the {len(targets)} registers behind the change agree with the patched RTL "
             f"on {count} random states")
    if failed:
        eco_map.write_report(args.report, lines)
        return 1
    note(f"mapping: {len(plan)} spare gates from at least {group_count} groups: "
         + ", ".join(f"{number} {kind}" for kind, number in sorted(used.items())))

    # Plan for the layout step
    with open(args.plan, "w") as stream:
        stream.write(f"set eco_groups {group_count}\n")
        stream.write("set eco_flops {}\n")
        stream.write("set eco_gates {\n")
        for kind, master, pins, output_pin, output_net in plan:
            connections = " ".join(f"{pin} {net}" for pin, net in pins)
            stream.write(f"  {{{kind} {{{connections}}} {output_pin} {output_net}}}\n")
        stream.write("}\nset eco_moves {\n")
        for instance, pin, net, new in patch_moves:
            stream.write(f"  {{{{{real_name.get(instance, instance)}}} {pin} {{{net}}} {new}}}\n")
        stream.write("}\n")
    for instance, pin, net, new in patch_moves:
        note(f"move: {real_name.get(instance, instance)}/{pin} from {net} to {new}")
    for kind, master, pins, output_pin, output_net in plan:
        note(f"gate: {output_net} = {kind}(" + ", ".join(f"{pin} {net}" for pin, net in pins) + ")")
    eco_map.write_report(args.report, lines)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as problem:
        print(f"FAIL {problem}")
        sys.exit(1)
