#!/usr/bin/env python3
"""Spare-cell patch for a new status flag: a spare flop set by a trimmer condition and read
into one output bit where the status beat is selected, every net found by function."""

import argparse
import collections
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_map  # noqa: E402
from eco_map import Failure, pack  # noqa: E402

FLAG_NET = "eco_flag_qn"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True, help="reference of the base RTL as JSON")
    parser.add_argument("--patched", required=True, help="reference of the patched RTL as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flag", default="u_status.underrun_flag", help="new register of the patched RTL")
    parser.add_argument("--start", default="u_trimmer.start")
    parser.add_argument("--set-valid", default="u_trimmer.first_credit_valid")
    parser.add_argument("--set-staged", default="u_trimmer.first_credit_staged")
    parser.add_argument("--taken", default="u_status.beat_taken")
    parser.add_argument("--beat", default="u_status.beat")
    parser.add_argument("--beat-value", type=int, default=1)
    parser.add_argument("--reset", default="rst_core")
    parser.add_argument("--output", default="u_assembler.pdu_data",
                        help="register that takes the status beat's bit")
    parser.add_argument("--output-bit", type=int, default=32)
    parser.add_argument("--stored", default="u_assembler.group_stored")
    parser.add_argument("--beat-select", default="u_assembler.group_beat")
    parser.add_argument("--held", default="u_assembler.out_held")
    parser.add_argument("--ready", default="pdu_ready")
    parser.add_argument("--group", type=int, default=2, help="select group of the output bit")
    parser.add_argument("--pointer", default="u_assembler.group_rp[2]",
                        help="read pointer of the output store, held below --depth in every state")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE of the netlist")
    parser.add_argument("--gate-limit", type=int, default=29)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault", choices=["gate", "pins"],
                        help="gate: the set term reads the staged flag uninverted; pins: one reader stays on the old bit")
    args = parser.parse_args()

    lines = []

    def note(text):
        print(text)
        lines.append(text)

    library = eco_map.read_liberty(args.liberty)
    netlist = eco_map.Netlist(args.netlist, library)
    base = eco_map.Reference(args.base, args.top)
    patched = eco_map.Reference(args.patched, args.top)
    registers = eco_map.register_outputs(netlist)
    note(f"netlist: {len(netlist.instances)} instances, {len(registers)} register bits")

    # RTL bits
    def one(reference, name, index=0):
        bits = reference.bits(name)
        if index >= len(bits) or not isinstance(bits[index], int):
            raise Failure(f"{name}[{index}] is no net bit")
        return bits[index]

    flag_bits = patched.bits(args.flag)
    if len(flag_bits) != 1:
        raise Failure(f"{args.flag} is not one register bit of the patched RTL")
    if args.flag in base.netnames:
        raise Failure(f"{args.flag} is already in the base RTL")
    beat_bits = base.bits(args.beat)
    named = {"start": one(base, args.start), "valid": one(base, args.set_valid),
             "staged": one(base, args.set_staged), "taken": one(base, args.taken),
             "reset": one(base, args.reset), "stored": one(base, args.stored, args.group),
             "selected beat": one(base, args.beat_select, args.group), "held": one(base, args.held, args.group),
             "ready": one(base, args.ready)}

    # Next state of the output bit in the base RTL, and its register in the netlist
    output_bit = one(base, args.output, args.output_bit)
    next_bit = None
    for cell in base.cells.values():
        if cell["type"] in eco_map.STATE_CELLS and output_bit in cell["connections"].get("Q", []):
            next_bit = cell["connections"]["D"][cell["connections"]["Q"].index(output_bit)]
    if not isinstance(next_bit, int):
        raise Failure(f"{args.output}[{args.output_bit}] has no register in the base RTL")
    named["data"] = next_bit
    named["current"] = output_bit
    output_flops = [name for name in netlist.instances
                    if name.startswith(f"{args.output}[{args.output_bit}]$") and eco_map.REGISTER_NAME.match(name)]
    if len(output_flops) != 1:
        raise Failure(f"{len(output_flops)} registers of {args.output}[{args.output_bit}] in the netlist")
    output_flop = output_flops[0]
    data_net = netlist.instances[output_flop][1].get("D")
    data_gate = netlist.gate(data_net)
    if data_gate is None:
        raise Failure(f"{output_flop}/D ({data_net}) has no combinational driver")
    for number, bit in enumerate(beat_bits):
        named[f"beat {number}"] = bit

    # Random state on the support of those bits
    count = args.patterns
    full = (1 << count) - 1
    cone_cells, sources = base.cone(list(named.values()))
    generator = numpy.random.default_rng(args.seed)
    arrays = eco_map.random_state(base, sources, count, generator)

    # The store has three entries and its pointer never reaches 3, where the
    # RTL reads past the store and synthesis chose any value
    pointer_bits = base.bits(args.pointer)
    pointer_value = generator.integers(0, args.depth, size=count)
    focus = {}
    for number, bit in enumerate(pointer_bits):
        arrays[bit] = ((pointer_value >> number) & 1).astype(bool)
        focus[(args.pointer, number)] = arrays[bit]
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

    def nets_of(signature):
        found = {}
        for negated in (False, True):
            listed = by_signature.get(signature ^ full if negated else signature, [])
            usable = [net for net in listed if not eco_map.WEAK_DRIVER.match(driver_kind(net))]
            if usable:
                found[negated] = min(usable, key=lambda net: (len(netlist.loads.get(net, [])), net))
        return found

    def driver_kind(net):
        driver = netlist.driver.get(net, ("<port>", ""))
        return netlist.instances[driver[0]][0] if driver[0] in netlist.instances else ""

    signatures = {label: pack(reference_values[bit]) for label, bit in named.items()}
    beat_match = numpy.ones(count, dtype=bool)
    for number, bit in enumerate(beat_bits):
        beat_match &= reference_values[bit] == bool((args.beat_value >> number) & 1)
    signatures["beat match"] = pack(beat_match)
    signatures["clear"] = pack(beat_match & reference_values[named["taken"]])
    select = (~reference_values[named["reset"]] & ~reference_values[named["stored"]]
              & ~reference_values[named["selected beat"]])
    signatures["select"] = pack(select)
    moving = reference_values[named["ready"]] | ~reference_values[named["held"]]
    signatures["load"] = pack(moving | reference_values[named["reset"]])

    # Next state of the output bit when the output moves: the base cone
    # again with the ready input held high
    forced = dict(arrays)
    forced[named["ready"]] = numpy.ones(count, dtype=bool)
    signatures["moving data"] = pack(base.evaluate(cone_cells, forced, count)[named["data"]])

    # The output register's data pin must carry the base next state, and the
    # base must load a 0 wherever the status beat 1 is selected, so that an OR
    # with the flag there gives the patched next state
    if values.get(data_net) != signatures["data"]:
        raise Failure(f"{output_flop}/D ({data_net}) does not carry the base next state of the output bit")
    if (reference_values[named["data"]] & select & moving & beat_match).any():
        raise Failure(f"the base loads a 1 into {args.output}[{args.output_bit}] on the selected status beat 1")
    note(f"output: {output_flop}/D on {data_net}, the base next state, 0 on the selected status beat 1")

    # The flag goes in ahead of the driver of D, on the input that carries
    # the next state while the output moves, so that the late ready and held
    # select stays one cell from the register. The driver's other inputs
    # must be the load select, its complement or the register itself.
    driver_name, driver_function, driver_inputs = data_gate
    driver_kind_name, driver_pins = netlist.instances[driver_name]
    moving_nets = [net for net in driver_inputs if values.get(net) == signatures["moving data"]]
    if len(set(moving_nets)) != 1:
        raise Failure(f"{len(set(moving_nets))} inputs of {driver_name} carry the next state of the moving output")
    next_net = moving_nets[0]
    outside = [load for load, _ in netlist.loads.get(next_net, []) if load != driver_name]
    if outside:
        raise Failure(f"{next_net} is also read by {outside[0]}")
    driver_roles = {}
    driver_inputs_pins = netlist.function(driver_kind_name, netlist.driver[data_net][1])[1]
    for pin in driver_inputs_pins:
        net = driver_pins.get(pin)
        if net == next_net:
            driver_roles[pin] = ("data", False)
            continue
        role = next(((label, negated) for label in ("load", "current") for negated in (False, True)
                     if values.get(net) == (signatures[label] ^ full if negated else signatures[label])), None)
        if role is None:
            raise Failure(f"{driver_name}/{pin} ({net}) is neither the load select nor the output bit")
        driver_roles[pin] = role
    note(f"driver: {driver_name} ({driver_kind_name}), next state on {next_net} at "
         + ", ".join(pin for pin, role in sorted(driver_roles.items()) if role[0] == "data"))

    # Leaves of the new logic
    # Each leaf's exact value is a variable of the cut, the flag state one
    # more, so the gates are proved over every assignment of the cut.
    leaf_labels = ["start", "valid", "staged", "taken", "reset", "stored", "selected beat", "held", "ready"]
    found = {label: nets_of(signatures[label]) for label in leaf_labels}
    found["data"] = {False: next_net}
    for label in ("beat match", "clear", "select"):
        found[label] = nets_of(signatures[label])
    for label in leaf_labels:
        if not found[label]:
            raise Failure(f"no net of the netlist carries {label}")
    beat_leaves = []
    if not found["beat match"]:
        for number in range(len(beat_bits)):
            found[f"beat {number}"] = nets_of(signatures[f"beat {number}"])
            if not found[f"beat {number}"]:
                raise Failure(f"no net carries {args.beat}[{number}]")
            beat_leaves.append(f"beat {number}")
    variables = ["start", "valid", "staged", "taken", "reset", "data", "flag", "held", "ready", "load", "current"]
    variables += beat_leaves
    if found["select"]:
        variables.append("select")
    else:
        variables += ["stored", "selected beat"]
    if found["beat match"]:
        variables.append("beat match")
    if found["clear"]:
        variables.append("clear")
    size = len(variables)
    assignments = 1 << size
    mask = (1 << assignments) - 1
    patterns = {label: eco_map.variable_pattern(number, size) for number, label in enumerate(variables)}
    # A net found for the beat match or the clear is a function of the leaves
    # above it, so its pattern is tied to theirs: combinations where it
    # disagrees with them are left out of the proof by the care set.
    care = mask
    beat_exact = None
    if "beat match" in patterns:
        beat_exact = patterns["beat match"]
    clear_exact = None
    if "clear" in patterns:
        clear_exact = patterns["clear"]
        if beat_exact is not None:
            care &= ~(clear_exact ^ (patterns["taken"] & beat_exact)) & mask
    if "select" in patterns:
        care &= ~(patterns["select"] & patterns["reset"]) & mask
    # The driver's load select is reset, ready or not held, and its next
    # state is low in reset
    care &= ~(patterns["load"] ^ (patterns["reset"] | patterns["ready"] | (patterns["held"] ^ mask))) & mask
    care &= ~(patterns["data"] & patterns["reset"]) & mask
    for label in variables:
        if found.get(label):
            chosen = found[label]
            note(f"{label}: " + ", ".join(f"{'~' if negated else ''}{net}" for negated, net in sorted(chosen.items())))

    design = eco_map.Design(full, mask)
    leaf = {}
    for label in variables:
        nets = {True: FLAG_NET} if label == "flag" else dict(found.get(label, {}))
        signature = 0 if label == "flag" else signatures[label]
        leaf[label] = design.leaf(label, nets, signature, patterns[label])

    def literal(label, negated=False):
        return (leaf[label], negated)

    # Flag: set by start & valid & ~staged, cleared by a taken matching beat,
    # reset first; the data bit ORs in the flag on the matching beat
    if "beat match" not in leaf:
        low = [literal(label, not ((args.beat_value >> int(label.split()[1])) & 1)) for label in beat_leaves]
        while len(low) > 1:
            low = [(design.node("and", low[:2], "beat match"), False)] + low[2:]
        beat = low[0]
    else:
        beat = literal("beat match")
    if "clear" in leaf:
        clear = literal("clear")
    else:
        clear = (design.node("and", [literal("taken"), beat], "clear"), False)
    started = design.node("and", [literal("start"), literal("valid")], "start with credit")
    staged = literal("staged", True if args.fault != "gate" else False)
    underrun = design.node("and", [(started, False), staged], "underrun")
    hold = design.node("and", [literal("flag"), (clear[0], not clear[1])], "hold")
    kept = design.node("or", [(underrun, False), (hold, False)], "set or hold")
    following = design.node("and", [literal("reset", True), (kept, False)], "next flag")
    if "select" in leaf:
        chosen = literal("select")
    else:
        free = design.node("and", [literal("stored", True), literal("selected beat", True)], "status chosen")
        chosen = (design.node("and", [(free, False), literal("reset", True)], "select"), False)
    shown_beat = design.node("and", [literal("flag"), beat], "flag on the beat")
    shown = design.node("and", [(shown_beat, False), chosen], "flag loaded")
    bit = design.node("or", [literal("data"), (shown, False)], "new data bit")

    moves = [(driver_name, pin, next_net, False) for pin, role in sorted(driver_roles.items()) if role[0] == "data"]
    readers = {driver_name}
    if args.fault == "pins":
        note(f"fault: {driver_name}/{moves[0][1]} stays on {next_net}")
        moves = moves[1:]

    # Kinds of a spare group
    groups = collections.defaultdict(dict)
    masters = {}
    for name, (kind, pins) in netlist.instances.items():
        matched, kind_found = eco_map.SPARE_NAME.match(name), eco_map.GATE_KIND.match(kind)
        if matched and kind_found:
            groups[int(matched.group(1))][matched.group(2)] = kind_found.group(1)
            masters.setdefault(kind_found.group(1), kind)
    if not groups:
        raise Failure("no spare groups in the netlist")
    per_group = collections.Counter(groups[min(groups)].values())
    flop_kind = next((kind for kind in per_group if library[masters[kind]]["sequential"]), None)
    if flop_kind is None:
        raise Failure("the spare groups hold no flop")
    for kind in list(per_group):
        cell = library[masters[kind]]
        if cell["sequential"] or not any(data.get("direction") == "input" for data in cell["pins"].values()):
            del per_group[kind]
    flop_pins = library[masters[flop_kind]]["pins"]
    if [pin for pin, data in flop_pins.items() if data.get("direction") == "output"] != ["QN"]:
        raise Failure(f"the spare flop {masters[flop_kind]} has other outputs than QN")

    wanted = {(following, False)} | {(bit, negated) for _, _, _, negated in moves}
    for group_count in range(1, len(groups) + 1):
        capacity = {kind: number * group_count for kind, number in per_group.items()}
        gates = eco_map.map_design(design, wanted, capacity, args.gate_limit, set())
        if gates is not None or sum(capacity.values()) > 2 * args.gate_limit:
            break
    if gates is None:
        raise Failure(f"no mapping within {args.gate_limit} gates")
    net_of = {(index, negated): net for index, signal in enumerate(design.signals)
              for negated, net in signal["nets"].items()}
    plan = []
    for number, (kind, literals, output) in enumerate(gates):
        net_of[output] = f"eco_flag_{number}"
        cell = library[masters[kind]]
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        output_pin = next(pin for pin, data in cell["pins"].items() if data.get("direction") == "output")
        plan.append((kind, masters[kind], list(zip(inputs, [net_of[item] for item in literals])),
                     output_pin, f"eco_flag_{number}"))
    flag_data = net_of[(following, False)]

    # Proof over the cut: the gates and the driver of D from the library
    # functions, against the RTL's next flag and output bit over every
    # assignment of the leaves
    exact = {}
    for label in variables:
        for negated, net in ({True: FLAG_NET} if label == "flag" else found.get(label, {})).items():
            exact[net] = patterns[label] ^ mask if negated else patterns[label]
    for kind, master, pins, output_pin, output_net in plan:
        function, inputs = netlist.function(master, output_pin)
        connection = dict(pins)
        exact[output_net] = function(mask, *[exact[connection[pin]] for pin in inputs])
    flag = patterns["flag"]
    if beat_exact is None:
        beat_exact = mask
        for label in beat_leaves:
            value = patterns[label]
            beat_exact &= value if (args.beat_value >> int(label.split()[1])) & 1 else value ^ mask
    clear_rtl = patterns["taken"] & beat_exact
    set_rtl = patterns["start"] & patterns["valid"] & ~patterns["staged"] & mask
    next_rtl = ~patterns["reset"] & (set_rtl | (flag & ~clear_rtl)) & mask
    if "select" in patterns:
        select_exact = patterns["select"]
    else:
        select_exact = ~patterns["reset"] & ~patterns["stored"] & ~patterns["selected beat"] & mask
    moving_exact = patterns["ready"] | (patterns["held"] ^ mask)
    output_rtl = ~patterns["reset"] & ((moving_exact & (patterns["data"] | (flag & beat_exact & select_exact)))
                                       | (~moving_exact & patterns["current"])) & mask
    if (exact[flag_data] ^ next_rtl) & care:
        note(f"FAIL proof: {flag_data} is not the next {args.flag} over the {assignments} assignments of the cut")
        eco_map.write_report(args.report, lines)
        return 1
    moved = {pin: net_of[(bit, negated)] for _, pin, _, negated in moves}
    driver_values = []
    for pin in driver_inputs_pins:
        label, negated = driver_roles[pin]
        if pin in moved:
            driver_values.append(exact[moved[pin]])
        else:
            driver_values.append(patterns[label] ^ mask if negated else patterns[label])
    if (driver_function(mask, *driver_values) ^ output_rtl) & care:
        note(f"FAIL proof: {driver_name} does not give the next {args.output}[{args.output_bit}]")
        eco_map.write_report(args.report, lines)
        return 1
    note(f"PASS proof: the next flag and the next output bit equal the patched RTL over all {assignments} "
         f"assignments of {size} cut variables")

    # Registers behind the moved pins and the flag itself, on random states
    # of the patched RTL, with the spare flop standing for the new register
    flag_key = (args.flag, None)
    state = dict(registers)
    state[flag_key] = [(FLAG_NET, True)]
    stand_in = f"{args.flag}$_DFF_P_"
    netlist.instances[stand_in] = (masters[flop_kind], {"D": flag_data, "QN": FLAG_NET})
    netlist.driver[FLAG_NET] = (stand_in, "QN")
    netlist.loads[flag_data].append((stand_in, "D"))
    undo = eco_map.apply_patch(netlist, plan, [(instance, pin, net, net_of[(bit, negated)])
                                               for instance, pin, net, negated in moves])
    targets = eco_map.affected_registers(netlist, readers) | {stand_in}
    differ = eco_map.register_mismatches(netlist, patched, state, targets, constants, count, generator, focus)
    undo()
    if differ:
        note(f"FAIL registers: {len(differ)} of the {len(targets)} registers behind the change differ from the "
             f"patched RTL on {count} random states ({', '.join(differ[:3])})")
        eco_map.write_report(args.report, lines)
        return 1
    note(f"PASS registers: the {len(targets)} registers behind the change, the flag among them, agree with the "
         f"patched RTL on {count} random states")
    used = collections.Counter(gate[0] for gate in gates)
    note(f"mapping: {len(gates)} spare gates and 1 spare flop ({flop_kind}) from {group_count} groups: "
         + ", ".join(f"{number} {kind}" for kind, number in sorted(used.items())))

    # Plan for the layout step
    with open(args.plan, "w") as stream:
        stream.write(f"set eco_groups {group_count}\n")
        stream.write(f"set eco_flops {{\n  {{{flop_kind} {{D {flag_data}}} QN {FLAG_NET}}}\n}}\n")
        stream.write("set eco_gates {\n")
        for kind, master, pins, output_pin, output_net in plan:
            connections = " ".join(f"{pin} {net}" for pin, net in pins)
            stream.write(f"  {{{kind} {{{connections}}} {output_pin} {output_net}}}\n")
        stream.write("}\nset eco_moves {\n")
        for instance, pin, net, negated in moves:
            stream.write(f"  {{{{{instance}}} {pin} {{{net}}} {net_of[(bit, negated)]}}}\n")
        stream.write("}\n")
    for instance, pin, net, negated in moves:
        note(f"move: {instance}/{pin} from {net} to {net_of[(bit, negated)]}")
    note(f"flop: D from {flag_data}, QN is {FLAG_NET}, the complement of the flag")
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
