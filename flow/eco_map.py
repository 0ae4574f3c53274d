#!/usr/bin/env python3
"""Spare-cell patch for a changed comparison in a routed netlist, found by function."""

import argparse
import collections
import gzip
import heapq
import re
import sys

import numpy

SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(|^\s*clock_gating_integrated_cell")
REGISTER_NAME = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_[A-Z0-9_]+_$")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
GATE_KIND = re.compile(r"^([A-Z]+[0-9]*?)(?:x[0-9p]+)_")
WEAK_DRIVER = re.compile(r"^(HB|\w+xp(33|25|2)_)")
STATE_CELLS = ("$dff", "$dffe", "$adff", "$sdff", "$sdffe", "$dlatch", "$mem", "$mem_v2", "$memrd")

EXHAUSTIVE_BITS = 22
SUPPORT_BITS = 16
GATE_DELAY = 30.0


class Failure(Exception):
    pass


# Library
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                text = line.strip()
                found = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if found:
                    cell = cells.setdefault(found.group(1), {"pins": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if found:
                    pin = cell["pins"].setdefault(found.group(1), {})
                    continue
                if SEQUENTIAL.match(text):
                    cell["sequential"] = True
                    continue
                found = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if found and pin is not None:
                    pin.setdefault("direction", found.group(1))
                    continue
                found = re.match(r'function\s*:\s*"([^"]*)"', text)
                if found and pin is not None:
                    pin.setdefault("function", found.group(1))
    return cells


def compile_function(cell_name, text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(?<![\w])1(?![\w])", "full", expression)
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name != "full" and name not in inputs:
            raise Failure(f"{cell_name}: function '{text}' reads {name}")
    return eval("lambda full, " + ", ".join(inputs) + ": (" + expression + ") & full")


# Netlist
class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.functions = {}
        text = open(path).read()
        for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            for name in (word.strip() for word in found.group(4).split(",")):
                if found.group(2) is None:
                    self.ports[name] = found.group(1)
                    continue
                high, low = int(found.group(2)), int(found.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{index}]"] = found.group(1)
        instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        bus_pattern = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
        for found in instance_pattern.finditer(text):
            kind, name, connections = found.groups()
            if kind in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for bus in bus_pattern.finditer(connections):
                nets = [net.strip().lstrip("\\").strip() for net in bus.group(2).split(",")]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{bus.group(1)}[{index}]"] = net
            for pin in pin_pattern.finditer(bus_pattern.sub("", connections)):
                if pin.group(2) is not None:
                    pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
            self.instances[name.lstrip("\\")] = (kind, pins)
        for name, (kind, pins) in self.instances.items():
            cell = library.get(kind)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)

    def function(self, kind, pin):
        key = (kind, pin)
        if key not in self.functions:
            cell = self.library.get(kind)
            entry = None
            if cell and not cell["sequential"] and "function" in cell["pins"].get(pin, {}):
                inputs = [name for name, data in cell["pins"].items() if data.get("direction") == "input"]
                entry = (compile_function(kind, cell["pins"][pin]["function"], inputs), inputs)
            self.functions[key] = entry
        return self.functions[key]

    def gate(self, net):
        """Combinational driver of a net as (instance, function, input nets), or None."""
        driver = self.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return None
        kind, pins = self.instances[driver[0]]
        entry = self.function(kind, driver[1])
        if entry is None:
            return None
        function, inputs = entry
        return driver[0], function, [pins.get(pin) for pin in inputs]

    def cone(self, net, stop):
        """Nets of the fan-in cone of net, inputs first, ending at stop; the sources it reaches."""
        order, seen, sources = [], set(), set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            if current in stop:
                continue
            gate = self.gate(current)
            if gate is None:
                sources.add(current)
                continue
            stack.append((current, True))
            for name in gate[2]:
                if name is not None and name not in seen:
                    stack.append((name, False))
        return order, sources

    def evaluate(self, order, values, full):
        for net in order:
            if net in values:
                continue
            _, function, inputs = self.gate(net)
            values[net] = function(full, *[values[name] if name is not None else 0 for name in inputs])
        return values

    def closure(self, known, full):
        """Values of every net whose whole fan-in lies among the known nets."""
        values = dict(known)
        pending = list(known)
        done = set()
        while pending:
            net = pending.pop()
            for instance, _ in self.loads.get(net, []):
                if instance in done:
                    continue
                kind, pins = self.instances[instance]
                cell = self.library.get(kind)
                if cell is None or cell["sequential"]:
                    continue
                outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output" and pin in pins]
                entries = [self.function(kind, pin) for pin in outputs]
                if not outputs or any(entry is None for entry in entries):
                    continue
                if any(pins.get(pin) not in values for entry in entries for pin in entry[1] if pin in pins):
                    continue
                done.add(instance)
                for pin, (function, inputs) in zip(outputs, entries):
                    values[pins[pin]] = function(full, *[values[pins[name]] if name in pins else 0 for name in inputs])
                    pending.append(pins[pin])
        return values


# Reference from the RTL
class Reference:
    def __init__(self, path, top):
        import json
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.names = collections.defaultdict(list)
        for name, entry in self.netnames.items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index))

    def bits(self, name):
        if name not in self.netnames:
            raise Failure(f"no net {name} in the reference")
        return self.netnames[name]["bits"]

    def is_source(self, bit):
        if not isinstance(bit, int) or bit not in self.driver:
            return True
        kind = self.cells[self.driver[bit][0]]["type"]
        return not kind.startswith("$") or kind in STATE_CELLS

    def cone(self, targets, stop=()):
        """Cells of the fan-in cone, inputs first, and the source bits it reaches."""
        stop = set(stop)
        order, seen, sources = [], set(), []
        for target in targets:
            stack = [(target, False)]
            while stack:
                item, expanded = stack.pop()
                if expanded:
                    order.append(item)
                    continue
                if item in seen:
                    continue
                seen.add(item)
                if not isinstance(item, int):
                    continue
                if item in stop or self.is_source(item):
                    sources.append(item)
                    continue
                cell = self.driver[item][0]
                if cell in seen:
                    continue
                seen.add(cell)
                stack.append((cell, True))
                for port, bits in self.cells[cell]["connections"].items():
                    if self.cells[cell]["port_directions"][port] == "input":
                        stack.extend((bit, False) for bit in bits if bit not in seen)
        return order, sources

    def support(self, target, stop=()):
        """Source bits that one bit can depend on, followed bit by bit through bitwise cells."""
        stop = set(stop)
        seen, sources = set(), set()
        stack = [target]
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in stop or self.is_source(bit):
                sources.add(bit)
                continue
            name, _, index = self.driver[bit]
            cell = self.cells[name]
            connections = cell["connections"]
            kind = cell["type"]
            if kind in ("$and", "$or", "$xor", "$xnor", "$not", "$mux"):
                for port in ("A", "B"):
                    if port in connections:
                        bits = connections[port]
                        if index < len(bits):
                            stack.append(bits[index])
                        elif bits and int(cell["parameters"].get(port + "_SIGNED", "0"), 2):
                            stack.append(bits[-1])
                stack.extend(connections.get("S", []))
            elif kind in ("$add", "$sub", "$neg"):
                for port in ("A", "B"):
                    bits = connections.get(port, [])
                    stack.extend(bits[:index + 1])
                    if len(bits) <= index and bits and int(cell["parameters"].get(port + "_SIGNED", "0"), 2):
                        stack.append(bits[-1])
            else:
                for port, bits in connections.items():
                    if cell["port_directions"][port] == "input":
                        stack.extend(bits)
        return sources

    def evaluate(self, cells, values, count):
        """Word-level values of a cone over count patterns at once; values maps bits to bool arrays."""
        zeros = numpy.zeros(count, dtype=bool)
        for name in cells:
            cell = self.cells[name]
            kind, parameters, connections = cell["type"], cell["parameters"], cell["connections"]

            def bit_array(bit):
                if isinstance(bit, int):
                    return values[bit]
                return ~zeros if bit == "1" else zeros

            def word(port, signed=False):
                bits = connections[port]
                wide = len(bits) > 62
                result = numpy.zeros(count, dtype=object if wide else numpy.int64)
                for index, bit in enumerate(bits):
                    result = result + (bit_array(bit).astype(numpy.int64 if not wide else object) << index)
                if signed and bits:
                    result = result - (bit_array(bits[-1]).astype(numpy.int64 if not wide else object) << len(bits))
                return result

            def flag(key):
                return int(parameters.get(key, "0"), 2) != 0

            both_signed = flag("A_SIGNED") and flag("B_SIGNED")
            if kind == "$mux":
                select = bit_array(connections["S"][0])
                result = numpy.where(select, word("B"), word("A"))
            elif kind == "$pmux":
                width = len(connections["Y"])
                result = word("A")
                options = word("B")
                for index in reversed(range(len(connections["S"]))):
                    chosen = (options >> (index * width)) & ((1 << width) - 1)
                    result = numpy.where(bit_array(connections["S"][index]), chosen, result)
            elif kind in ("$and", "$or", "$xor", "$xnor"):
                left, right = word("A", flag("A_SIGNED")), word("B", flag("B_SIGNED"))
                result = {"$and": left & right, "$or": left | right, "$xor": left ^ right,
                          "$xnor": ~(left ^ right)}[kind]
            elif kind == "$not":
                result = ~word("A", flag("A_SIGNED"))
            elif kind == "$neg":
                result = -word("A", flag("A_SIGNED"))
            elif kind in ("$add", "$sub", "$mul"):
                left, right = word("A", both_signed), word("B", both_signed)
                result = {"$add": left + right, "$sub": left - right, "$mul": left * right}[kind]
            elif kind in ("$eq", "$ne", "$lt", "$le", "$gt", "$ge"):
                left, right = word("A", both_signed), word("B", both_signed)
                result = {"$eq": left == right, "$ne": left != right, "$lt": left < right,
                          "$le": left <= right, "$gt": left > right, "$ge": left >= right}[kind].astype(numpy.int64)
            elif kind in ("$reduce_or", "$reduce_bool"):
                result = (word("A") != 0).astype(numpy.int64)
            elif kind == "$reduce_and":
                result = (word("A") == (1 << len(connections["A"])) - 1).astype(numpy.int64)
            elif kind == "$logic_not":
                result = (word("A") == 0).astype(numpy.int64)
            elif kind in ("$logic_and", "$logic_or"):
                left, right = word("A") != 0, word("B") != 0
                result = (left & right if kind == "$logic_and" else left | right).astype(numpy.int64)
            elif kind in ("$shiftx", "$shift", "$shr", "$shl"):
                data, amount = connections["A"], word("B", flag("B_SIGNED"))
                if kind == "$shl":
                    amount = -amount
                outputs = []
                for index in range(len(connections["Y"])):
                    bit = zeros
                    for offset in range(len(data)):
                        bit = bit | ((amount == offset - index) & bit_array(data[offset]))
                    outputs.append(bit)
                for bit, array in zip(connections["Y"], outputs):
                    if isinstance(bit, int):
                        values[bit] = array
                continue
            else:
                raise Failure(f"reference cell {name} of type {kind} is not handled")
            for index, bit in enumerate(connections["Y"]):
                if isinstance(bit, int):
                    values[bit] = ((result >> index) & 1).astype(bool)
        return values


def pack(array):
    return int.from_bytes(numpy.packbits(array.astype(bool), bitorder="little").tobytes(), "little")


def variable_pattern(index, count):
    """Bit-parallel pattern of variable index over all 2^count assignments."""
    if index < 3:
        byte = sum(1 << position for position in range(8) if (position >> index) & 1)
        return int.from_bytes(bytes([byte]) * (1 << max(count - 3, 0)), "little") & ((1 << (1 << count)) - 1)
    block = 1 << (index - 3)
    chunk = b"\x00" * block + b"\xff" * block
    return int.from_bytes(chunk * (1 << (count - index - 1)), "little")


# Register correspondence
def register_outputs(netlist):
    """Netlist registers by RTL name and bit: their output nets and whether each holds the complement."""
    found = {}
    for name, (kind, pins) in netlist.instances.items():
        match = REGISTER_NAME.match(name)
        cell = netlist.library.get(kind)
        if not match or not cell or not cell["sequential"]:
            continue
        outputs = []
        for pin, net in pins.items():
            if cell["pins"].get(pin, {}).get("direction") == "output":
                outputs.append((net, pin.upper().endswith("N")))
        found[(match.group(1), int(match.group(2)) if match.group(2) is not None else None)] = outputs
    return found


def register_keys(reference, bit):
    """Names that a register bit can take in the netlist. An element of an array
    of single bits is named like a bit of a vector."""
    keys = []
    for name, index in reference.names.get(bit, []):
        if len(reference.netnames[name]["bits"]) > 1:
            keys.append((name, index))
        else:
            keys.append((name, None))
            element = re.match(r"^(.*)\[(\d+)\]$", name)
            if element:
                keys.append((element.group(1), int(element.group(2))))
    return keys


def register_of(reference, registers, bit):
    for key in register_keys(reference, bit):
        if registers.get(key):
            return registers[key]
    return None


# Comparison of the reference
def comparison(reference, target):
    """The target bit as (value bits, operand bits, constant): value >= operand + constant."""
    negate = False
    bit = target
    while True:
        if bit not in reference.driver:
            raise Failure("the changed signal is not driven by a comparison")
        cell = reference.cells[reference.driver[bit][0]]
        if cell["type"] in ("$not", "$logic_not") and len(cell["connections"]["A"]) == 1:
            negate = not negate
            bit = cell["connections"]["A"][0]
            continue
        break
    kind = cell["type"]
    if kind not in ("$lt", "$le", "$gt", "$ge"):
        raise Failure(f"the changed signal comes from {kind}, not from a comparison of order")
    if any(int(cell["parameters"].get(key, "0"), 2) for key in ("A_SIGNED", "B_SIGNED")):
        raise Failure("signed comparisons are not handled")
    left, right = cell["connections"]["A"], cell["connections"]["B"]
    # value >= sum (+1 when strict): lt/le put the value on the right unless negated
    if negate:
        kind = {"$lt": "$ge", "$le": "$gt", "$gt": "$le", "$ge": "$lt"}[kind]
    if kind in ("$ge", "$gt"):
        value, other, strict = left, right, kind == "$gt"
    else:
        value, other, strict = right, left, kind == "$lt"
    operand, constant = sum_of(reference, other)
    while value and value[-1] == "0":
        value = value[:-1]
    return value, operand, constant + (1 if strict else 0)


def sum_of(reference, bits):
    def constant_of(word):
        if all(bit in ("0", "1") for bit in word):
            return sum(1 << index for index, bit in enumerate(word) if bit == "1")
        return None

    value = constant_of(bits)
    if value is not None:
        return [], value
    owners = {reference.driver.get(bit, (None,))[0] for bit in bits if isinstance(bit, int)}
    if len(owners) == 1:
        owner = owners.pop()
        cell = reference.cells.get(owner)
        if cell and cell["type"] == "$add" and list(cell["connections"]["Y"]) == list(bits):
            for first, second in (("A", "B"), ("B", "A")):
                value = constant_of(cell["connections"][second])
                if value is not None:
                    operand = list(cell["connections"][first])
                    while operand and operand[-1] == "0":
                        operand = operand[:-1]
                    if any(not isinstance(bit, int) for bit in operand):
                        break
                    return operand, value
    operand = list(bits)
    while operand and operand[-1] == "0":
        operand = operand[:-1]
    if any(not isinstance(bit, int) for bit in operand):
        raise Failure("the compared sum is neither a net plus a constant nor a net")
    return operand, 0


# New logic
class Design:
    """Signals of the new logic: leaves on existing nets and nodes still to build. Each carries
    its random signature and its exact value over every assignment of the cut."""

    def __init__(self, full, mask):
        self.full, self.mask = full, mask
        self.signals = []

    def leaf(self, label, nets, signature, exact):
        self.signals.append({"label": label, "op": "leaf", "inputs": [], "nets": nets,
                             "signature": signature, "exact": exact})
        return len(self.signals) - 1

    def literal(self, item, field):
        signal, negated = item
        value = self.signals[signal][field]
        return value ^ (self.full if field == "signature" else self.mask) if negated else value

    def node(self, op, inputs, label):
        values = {}
        for field in ("signature", "exact"):
            a, b, *rest = [self.literal(item, field) for item in inputs]
            if op == "ao22":
                values[field] = (a & b) | (rest[0] & rest[1])
            elif op == "oa22":
                values[field] = (a | b) & (rest[0] | rest[1])
            elif op == "and":
                values[field] = a & b
            elif op == "or":
                values[field] = a | b
            elif op == "xor":
                values[field] = a ^ b
            else:
                c = rest[0]
                values[field] = (a & b) | (c & (a | b))
        self.signals.append({"label": label, "op": op, "inputs": inputs, "nets": {}, **values})
        return len(self.signals) - 1


def build_comparison(design, value_leaves, operand_leaves, constant, cover, slack_of):
    """value >= operand + constant: an OR of the upper value bits and a majority chain below them."""
    operand_width = len(operand_leaves)
    low = ((1 << operand_width) - 1 + constant).bit_length()
    if low >= len(value_leaves):
        raise Failure("the threshold reaches the top bit of the value")
    assignments = range(1 << operand_width)

    def variable(position):
        return [(assignment >> position) & 1 for assignment in assignments]

    # Complemented threshold bits, as literals of the operand or one gate of two of its bits
    made = {}

    def threshold(index):
        table = [1 - (((assignment + constant) >> index) & 1) for assignment in assignments]
        if len(set(table)) == 1:
            return ("constant", table[0])
        for position in range(operand_width):
            if table == variable(position):
                return (operand_leaves[position], False)
            if table == [1 - bit for bit in variable(position)]:
                return (operand_leaves[position], True)
        if tuple(table) in made:
            return (made[tuple(table)], False)
        inverse = tuple(1 - bit for bit in table)
        if inverse in made:
            return (made[inverse], True)
        for first in range(operand_width):
            for second in range(first + 1, operand_width):
                for negate_first in (False, True):
                    for negate_second in (False, True):
                        one = [bit ^ negate_first for bit in variable(first)]
                        two = [bit ^ negate_second for bit in variable(second)]
                        for op in ("and", "or", "xor"):
                            candidate = [{"and": x & y, "or": x | y, "xor": x ^ y}[op] for x, y in zip(one, two)]
                            if candidate == table:
                                inputs = [(operand_leaves[first], negate_first), (operand_leaves[second], negate_second)]
                                made[tuple(table)] = design.node(op, inputs, f"threshold bit {index}")
                                return (made[tuple(table)], False)
        raise Failure(f"threshold bit {index} needs more than one gate of the operand")

    # Majority chain from the least significant bit: value[i:0] >= threshold[i:0].
    # Where the two top threshold bits are complements of each other, as for
    # any constant whose bit next to the top is set, those two bits are
    # looked ahead: the chain stops two bits short and enters the last gate.
    top = [threshold(index) for index in (low - 2, low - 1)] if low >= 3 else []
    lookahead = len(top) == 2 and all(item[0] != "constant" for item in top) and \
        design.signals[top[0][0]]["exact"] == design.signals[top[1][0]]["exact"] ^ (0 if top[0][1] != top[1][1] else design.mask) \
        if top else False
    carry = ("constant", 1)
    for index in range(low - 2 if lookahead else low):
        bit = (value_leaves[index], False)
        inverse = threshold(index)
        if inverse[0] == "constant" and carry[0] == "constant":
            carry = ("constant", carry[1] if inverse[1] == carry[1] else None)
            if carry[1] is None:
                carry = bit
            continue
        if carry[0] == "constant" or inverse[0] == "constant":
            fixed, other = (carry, inverse) if carry[0] == "constant" else (inverse, carry)
            op = "or" if fixed[1] else "and"
            carry = (design.node(op, [bit, other], f"greater or equal at bit {index}"), False)
        else:
            carry = (design.node("maj", [bit, inverse, carry], f"greater or equal at bit {index}"), False)

    if lookahead:
        below, above = (value_leaves[low - 2], False), (value_leaves[low - 1], False)
        lower_inverse, upper_inverse = top
        propagate = (design.node("oa22", [above, upper_inverse, below, lower_inverse], "propagate of the top bits"), False)
        either = (design.node("or", [upper_inverse, below], "top bits"), False)
        carry = (design.node("ao22", [propagate, carry, above, either], "greater or equal at the top"), False)

    # Upper bits first, the late chain last. The OR tree joins the two terms
    # with the most slack first, as a Huffman tree on arrival, so that the
    # latest term passes the fewest gates.
    terms = [(-slack_of(leaf), position, (leaf, False)) for position, leaf in enumerate(cover)]
    heapq.heapify(terms)
    while len(terms) > 1:
        first, second = heapq.heappop(terms), heapq.heappop(terms)
        node = design.node("or", [first[2], second[2]], "upper bits")
        heapq.heappush(terms, (max(first[0], second[0]) + GATE_DELAY, node, (node, False)))
    if not terms:
        return carry[0], []
    return design.node("or", [terms[0][2], carry], "comparison"), [terms[0][2][0], carry[0]]


# Mapping onto spare kinds
def implementations(op, inputs):
    """Ways to build a node: output negated and steps of (kind, input literals), where a
    step of two takes the first step's output as 'helper'."""
    ways = []
    if op in ("or", "and"):
        a, b = inputs
        na, nb = (a[0], not a[1]), (b[0], not b[1])
        if op == "and":
            a, b, na, nb = na, nb, a, b
        # an AND is the OR of the complements, complemented
        flip = op == "and"
        for negated, kind, pins in ((False, "OR2", [a, b]), (True, "NOR2", [a, b]), (False, "NAND2", [na, nb]),
                                    (True, "AND2", [na, nb]), (True, "AOI22", [a, a, b, b]),
                                    (False, "OAI22", [na, na, nb, nb]), (True, "OAI22", [a, b, a, b]),
                                    (False, "AOI22", [na, nb, na, nb])):
            ways.append((negated != flip, [(kind, pins)]))
        return ways
    if op == "xor":
        a, b = inputs
        return [(False, [("XOR2", [a, b])]), (True, [("XOR2", [(a[0], not a[1]), b])])]
    if op in ("ao22", "oa22"):
        inverted = [(signal, not negated) for signal, negated in inputs]
        direct, dual = ("AOI22", "OAI22") if op == "ao22" else ("OAI22", "AOI22")
        return [(True, [(direct, list(inputs))]), (False, [(dual, inverted)])]
    if op == "maj":
        for first, second, third in ((0, 1, 2), (0, 2, 1), (1, 2, 0)):
            for flip in (False, True):
                x, y, z = [(inputs[k][0], inputs[k][1] != flip) for k in (first, second, third)]
                nx, ny = (x[0], not x[1]), (y[0], not y[1])
                for helper in (("OR2", [x, y]), ("NAND2", [nx, ny]), ("XOR2", [x, y])):
                    ways.append((not flip, [helper, ("AOI22", [x, y, z, "helper"])]))
                for helper in (("AND2", [x, y]), ("NOR2", [nx, ny])):
                    ways.append((not flip, [helper, ("OAI22", [x, y, z, "helper"])]))
        return ways
    raise Failure(f"node {op} is not handled")


def map_design(design, wanted, capacity, limit, tight):
    """Gates within the capacity of each kind, as (kind, input literals, output), or None. The
    cost is the gate count plus one for each tight net read, where a tight net is an existing
    one with little slack, which a new branch would slow down."""
    order = [index for index, signal in enumerate(design.signals) if signal["op"] != "leaf"]
    least = [0] * (len(order) + 1)
    for position in reversed(range(len(order))):
        signal = design.signals[order[position]]
        least[position] = least[position + 1] + (0 if signal["nets"] else 2 if signal["op"] == "maj" else 1)
    best = {"cost": 2 * limit + 1, "gates": None}
    seen = {}

    def search(position, available, used, gates, tapped):
        if len(gates) > limit or len(gates) + len(tapped) + least[position] >= best["cost"]:
            return
        if position == len(order):
            extra = [literal for literal in sorted(wanted) if literal not in available]
            if any((signal, not negated) not in available for signal, negated in extra):
                return
            if used.get("INV", 0) + len(extra) > capacity.get("INV", 0) or len(gates) + len(extra) > limit:
                return
            final = gates + [("INV", [(signal, not negated)], (signal, negated)) for signal, negated in extra]
            if len(final) + len(tapped) < best["cost"]:
                best["cost"] = len(final) + len(tapped)
                best["gates"] = final
            return
        index = order[position]
        signal = design.signals[index]
        key = (position, available, tuple(sorted(used.items())), tapped)
        if seen.get(key, 2 * limit + 2) <= len(gates):
            return
        seen[key] = len(gates)
        if signal["nets"]:
            search(position + 1, available | {(index, negated) for negated in signal["nets"]}, used, gates, tapped)
            return
        for negated, steps in implementations(signal["op"], signal["inputs"]):
            trial_available, trial_used, trial_gates = set(available), dict(used), list(gates)
            trial_tapped = set(tapped)
            helper, feasible = None, True
            for step, (kind, pins) in enumerate(steps):
                literals = []
                for literal in pins:
                    if literal == "helper":
                        literals.append(helper)
                        continue
                    if literal[0] == "constant":
                        feasible = False
                        break
                    if literal not in trial_available:
                        if (literal[0], not literal[1]) not in trial_available:
                            feasible = False
                            break
                        trial_used["INV"] = trial_used.get("INV", 0) + 1
                        trial_gates.append(("INV", [(literal[0], not literal[1])], literal))
                        trial_available.add(literal)
                        if (literal[0], not literal[1]) in tight:
                            trial_tapped.add((literal[0], not literal[1]))
                    elif literal in tight:
                        trial_tapped.add(literal)
                    literals.append(literal)
                if not feasible:
                    break
                trial_used[kind] = trial_used.get(kind, 0) + 1
                output = (index, negated) if step == len(steps) - 1 else ("helper", len(trial_gates))
                helper = output
                trial_gates.append((kind, literals, output))
                if step == len(steps) - 1:
                    trial_available.add(output)
            if not feasible or any(count > capacity.get(kind, 0) for kind, count in trial_used.items()):
                continue
            search(position + 1, frozenset(trial_available), trial_used, trial_gates, frozenset(trial_tapped))

    start = frozenset((index, negated) for index, signal in enumerate(design.signals) for negated in signal["nets"])
    search(0, start, {}, [], frozenset())
    return best["gates"]


def direct_root(gates, per_group):
    """An inverter that complements the output of a NOR or NAND gate becomes the OR or AND
    of that gate's inputs, so that the readers of either polarity pass one gate after the
    inputs instead of two. The gate taken from one more spare group is cheaper than the
    second stage on the latest path."""
    dual = {"NOR2": "OR2", "NAND2": "AND2"}
    producer = {output: (kind, literals) for kind, literals, output in gates}
    changed = []
    for kind, literals, output in gates:
        source = producer.get((output[0], not output[1])) if kind == "INV" else None
        if source is None:
            changed.append((kind, literals, output))
            continue
        source_kind, source_literals = source
        if source_kind in dual:
            pins = source_literals
        elif source_kind == "OAI22" and source_literals[0] == source_literals[2] and source_literals[1] == source_literals[3]:
            source_kind, pins = "NOR2", source_literals[:2]
        elif source_kind == "OAI22" and source_literals[0] == source_literals[1] and source_literals[2] == source_literals[3]:
            source_kind, pins = "NAND2", source_literals[1:3]
        elif source_kind == "AOI22" and source_literals[0] == source_literals[1] and source_literals[2] == source_literals[3]:
            source_kind, pins = "NOR2", source_literals[1:3]
        elif source_kind == "AOI22" and source_literals[0] == source_literals[2] and source_literals[1] == source_literals[3]:
            source_kind, pins = "NAND2", source_literals[:2]
        else:
            changed.append((kind, literals, output))
            continue
        if dual[source_kind] not in per_group:
            changed.append((kind, literals, output))
            continue
        changed.append((dual[source_kind], list(pins), output))
    return changed


def random_state(reference, sources, count, generator):
    """Random values of source bits. Each word draws a density for each pattern, so that short
    values and wide ones both occur."""
    words = collections.defaultdict(list)
    for bit in sources:
        words[reference.names[bit][0][0] if reference.names.get(bit) else bit].append(bit)
    arrays = {}
    for members in words.values():
        densities = generator.choice([0.5, 0.25, 0.1, 0.04, 0.01], size=count)
        for bit in members:
            arrays[bit] = generator.random(count) < densities
    return arrays


def source_nets(reference, netlist, registers, bit):
    """Netlist nets that carry a source bit of the reference, and whether each is its complement."""
    outputs = register_of(reference, registers, bit)
    if outputs:
        return outputs
    if bit in reference.driver:
        cell, port, index = reference.driver[bit]
        if cell in netlist.instances:
            pins = netlist.instances[cell][1]
            for pin in (f"{port}[{index}]", port):
                if pin in pins:
                    return [(pins[pin], False)]
    for name, index in reference.names.get(bit, []):
        port = name if len(reference.netnames[name]["bits"]) == 1 else f"{name}[{index}]"
        if port in netlist.ports:
            return [(port, False)]
    return None


def affected_registers(netlist, starts):
    """Register instances that the given instances reach through combinational gates."""
    found, seen = set(), set()
    stack = list(starts)
    while stack:
        instance = stack.pop()
        if instance in seen:
            continue
        seen.add(instance)
        kind, pins = netlist.instances[instance]
        cell = netlist.library.get(kind)
        if cell is None:
            continue
        if cell["sequential"]:
            if REGISTER_NAME.match(instance):
                found.add(instance)
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin, {}).get("direction") == "output":
                stack.extend(load for load, _ in netlist.loads.get(net, []))
    return found


def register_mismatches(netlist, reference, registers, targets, constants, count, generator, focus):
    """Registers among targets whose next state in the netlist differs from the reference's
    on random states. Source bits named in focus take its values, by name and index."""
    next_state = {}
    for cell in reference.cells.values():
        if cell["type"] in STATE_CELLS and "Q" in cell["connections"] and "D" in cell["connections"]:
            for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                for key in register_keys(reference, q_bit) if isinstance(q_bit, int) else []:
                    next_state[key] = d_bit
    pairs = []
    for instance in sorted(targets):
        match = REGISTER_NAME.match(instance)
        key = (match.group(1), int(match.group(2)) if match.group(2) is not None else None)
        data = netlist.instances[instance][1].get("D")
        if key not in next_state or data is None:
            raise Failure(f"register {instance} has no data pin or no partner in the reference")
        pairs.append((instance, data, next_state[key]))
    cells, sources = reference.cone([bit for _, _, bit in pairs if isinstance(bit, int)])
    arrays = random_state(reference, sources, count, generator)
    for bit in sources:
        for key in register_keys(reference, bit) + reference.names.get(bit, []):
            if key in focus:
                arrays[bit] = focus[key]
                break
    full = (1 << count) - 1
    known = {net: full if high else 0 for net, high in constants.items()}
    for bit in sources:
        for net, inverted in source_nets(reference, netlist, registers, bit) or []:
            known[net] = pack(~arrays[bit] if inverted else arrays[bit])
    expected = reference.evaluate(cells, dict(arrays), count)
    differ = []
    for instance, data, bit in pairs:
        order, reached = netlist.cone(data, set(known))
        for net in reached:
            known[net] = int.from_bytes(generator.bytes(count // 8), "little")
        netlist.evaluate(order, known, full)
        want = pack(expected[bit]) if isinstance(bit, int) else (full if bit == "1" else 0)
        if known[data] != want:
            differ.append(instance)
    return differ


def apply_patch(netlist, plan, moves):
    """The new gates and the moved pins put into the netlist in memory; returns what takes them out."""
    for number, (kind, master, pins, output_pin, output_net) in enumerate(plan):
        name = f"eco_gate_{number}"
        netlist.instances[name] = (master, dict(pins + [(output_pin, output_net)]))
        netlist.driver[output_net] = (name, output_pin)
        for pin, net in pins:
            netlist.loads[net].append((name, pin))
    for instance, pin, old, new in moves:
        netlist.instances[instance][1][pin] = new
        netlist.loads[old].remove((instance, pin))
        netlist.loads[new].append((instance, pin))

    def undo():
        for instance, pin, old, new in moves:
            netlist.instances[instance][1][pin] = old
            netlist.loads[new].remove((instance, pin))
            netlist.loads[old].append((instance, pin))
        for number, (kind, master, pins, output_pin, output_net) in enumerate(plan):
            name = f"eco_gate_{number}"
            del netlist.instances[name]
            del netlist.driver[output_net]
            for pin, net in pins:
                netlist.loads[net].remove((name, pin))

    return undo


def write_report(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True, help="reference of the base RTL as JSON")
    parser.add_argument("--patched", required=True, help="reference of the patched RTL as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--signal", required=True, help="RTL net whose function changes")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE of the netlist")
    parser.add_argument("--gate-limit", type=int, default=29)
    parser.add_argument("--direct-root", action="store_true",
                        help="build a root read in both polarities from the root gate's inputs twice, "
                             "not through an inverter after it")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", help="Tcl plan for the layout step")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault", choices=["gate", "pins", "derived"],
                        help="gate: the first new gate reads a wrong net; pins: the first pin to move stays on the old comparison; "
                        "derived: a net behind the cut is proved without its last cut bit")
    parser.add_argument("--candidates", help="write the nets that the patch may read, one a line, and stop")
    parser.add_argument("--slacks", help="setup slack of the base in ps, net and value a line")
    parser.add_argument("--slack-margin", type=float, default=60.0,
                        help="nets with less slack (ps) are read only where no other way is as short")
    args = parser.parse_args()
    if not args.plan and not args.candidates:
        parser.error("give --plan or --candidates")

    lines = []

    def note(text):
        print(text)
        lines.append(text)

    library = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, library)
    base = Reference(args.base, args.top)
    patched = Reference(args.patched, args.top)
    registers = register_outputs(netlist)
    note(f"netlist: {len(netlist.instances)} instances, {len(registers)} register bits")

    # The base reference must be the RTL of this netlist. Synthesis drops dead
    # and constant registers but adds none, so every register of the netlist
    # must be one of the RTL.
    rtl_registers = set()
    dropped = 0
    for cell in base.cells.values():
        if cell["type"] in STATE_CELLS and "Q" in cell["connections"]:
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int):
                    continue
                dropped += register_of(base, registers, bit) is None
                rtl_registers.update(register_keys(base, bit))
    foreign = sorted(key for key in registers if key not in rtl_registers)
    if foreign:
        sample = ", ".join(f"{name}[{index}]" for name, index in foreign[:3])
        raise Failure(f"{len(foreign)} registers of the netlist are not in the base RTL ({sample}): "
                      "the base reference is not the RTL of this layout")
    note(f"registers: all in the base RTL, which has {dropped} bits more that synthesis dropped")

    # Changed comparison
    target_base, target_new = base.bits(args.signal), patched.bits(args.signal)
    if len(target_base) != 1 or len(target_new) != 1:
        raise Failure(f"{args.signal} is not a single bit")
    value, operand, constant_new = comparison(patched, target_new[0])
    value_old, operand_old, constant_old = comparison(base, target_base[0])
    def bit_names(reference, bits):
        return [sorted(reference.names.get(bit, [(str(bit), 0)]))[0] for bit in bits]

    if bit_names(patched, value + operand) != bit_names(base, value_old + operand_old):
        raise Failure("the patched comparison reads other nets than the base one")

    def words_of(bits):
        return ", ".join(sorted({name for name, _ in bit_names(base, bits)}))

    note(f"change: {args.signal} = value >= operand + {constant_old} becomes + {constant_new}; "
         f"value {len(value)} bits ({words_of(value_old)}), operand {len(operand)} bits ({words_of(operand_old)})")

    # Random state on the support of the base cone, with a density drawn for each word and pattern
    # so that short values and wide ones both occur
    count = args.patterns
    full = (1 << count) - 1
    cone_cells, sources = base.cone(target_base + value_old + operand_old)
    generator = numpy.random.default_rng(args.seed)
    words = collections.defaultdict(list)
    for bit in sources:
        words[base.names[bit][0][0] if base.names.get(bit) else bit].append(bit)
    arrays = {}
    for members in words.values():
        densities = generator.choice([0.5, 0.25, 0.1, 0.04, 0.01], size=count)
        for bit in members:
            arrays[bit] = generator.random(count) < densities
    known = {}
    for bit in sources:
        outputs = register_of(base, registers, bit)
        if outputs is None:
            name, index = base.names[bit][0] if base.names.get(bit) else (str(bit), 0)
            port = name if len(base.netnames.get(name, {"bits": [0]})["bits"]) == 1 else f"{name}[{index}]"
            if port not in netlist.ports:
                raise Failure(f"the source {name}[{index}] has no register or port in the netlist")
            outputs = [(port, False)]
        for net, inverted in outputs:
            known[net] = pack(~arrays[bit] if inverted else arrays[bit])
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
    note(f"signatures: {count} patterns on {len(sources)} source bits, {len(values)} nets of the netlist")
    by_signature = collections.defaultdict(list)
    for net, signature in values.items():
        by_signature[signature].append(net)

    def nets_of(signature):
        return {False: list(by_signature.get(signature, [])), True: list(by_signature.get(full ^ signature, []))}

    # Old signal, value and operand in the netlist
    old_nets = nets_of(pack(reference_values[target_base[0]]))
    if not old_nets[False] and not old_nets[True]:
        raise Failure(f"no net of the netlist carries {args.signal}")
    note(f"old {args.signal}: {' '.join(old_nets[False]) or '-'}, complement: {' '.join(old_nets[True]) or '-'}")
    variables = value + operand
    signatures = [pack(reference_values[bit]) for bit in value_old + operand_old]
    candidates = {}
    for number, signature in enumerate(signatures):
        for negated, nets in nets_of(signature).items():
            for net in nets:
                candidates[net] = (number, negated)

    # Each cut net is proved equal to its RTL bit on the registers that both read
    cut = {}
    for net, (number, negated) in candidates.items():
        bit = variables[number]
        order, net_sources = netlist.cone(net, set(constants))
        support = sorted(patched.support(bit))
        mapped = {}
        for source in support:
            for output, inverted in register_of(patched, registers, source) or []:
                mapped[output] = (source, inverted)
        if len(support) > SUPPORT_BITS or not net_sources <= set(mapped):
            continue
        assignments = 1 << len(support)
        word_cells, word_sources = patched.cone([bit])
        trial = {source: numpy.zeros(assignments, dtype=bool) for source in word_sources}
        for position, source in enumerate(support):
            trial[source] = (numpy.arange(assignments) >> position) & 1 == 1
        local = {output: pack(~trial[source] if inverted else trial[source]) for output, (source, inverted) in mapped.items()}
        mask = (1 << assignments) - 1
        local.update({name: mask if high else 0 for name, high in constants.items()})
        netlist.evaluate(order, local, mask)
        expected = pack(patched.evaluate(word_cells, trial, assignments)[bit])
        if local[net] == (expected ^ mask if negated else expected):
            cut[net] = (number, negated)
    missing = [number for number in range(len(variables)) if number not in {entry[0] for entry in cut.values()}]
    if missing:
        raise Failure(f"no net proved for cut bits {missing}")
    note(f"cut: {len(cut)} of {len(candidates)} nets proved equal to their value or operand bit")

    # Exact values over every assignment of the cut
    size = len(variables)
    if size > EXHAUSTIVE_BITS:
        raise Failure(f"{size} cut bits are too many for the exhaustive proof")
    assignments = 1 << size
    mask = (1 << assignments) - 1
    patterns = [variable_pattern(number, size) for number in range(size)]
    exact = {net: patterns[number] ^ mask if negated else patterns[number] for net, (number, negated) in cut.items()}
    exact.update({net: mask if number else 0 for net, number in constants.items()})

    # Nets behind the cut
    # Synthesis can fold the select of a value bit into the gate that ORs it
    # with its neighbour, so that such a gate reads registers behind the cut
    # and no net of the old cone carries the bit alone. A net like that is
    # taken as a function of the cut bits that its registers decide, once
    # every state of those registers has been enumerated, and is refused if
    # its registers leave a combination of those bits out or give one of
    # them two values.
    register_bits = {}
    for cell in patched.cells.values():
        if cell["type"] in STATE_CELLS and "Q" in cell["connections"]:
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    for output, inverted in register_of(patched, registers, bit) or []:
                        register_bits[output] = (bit, inverted)
    supports = [set(patched.support(bit)) for bit in variables]
    derived, refused = {}, {}

    def bit_label(number):
        return f"value bit {number}" if number < len(value) else f"operand bit {number - len(value)}"

    def register_sources(net, limit):
        seen, found, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or current in constants:
                continue
            seen.add(current)
            gate = netlist.gate(current)
            if gate is None:
                found.add(current)
                if len(found) > limit:
                    return None
                continue
            stack.extend(name for name in gate[2] if name is not None)
        return found

    def derive(net):
        reached = register_sources(net, SUPPORT_BITS)
        if reached is None or any(source not in register_bits for source in reached):
            refused[net] = None
            return False
        state = sorted({register_bits[source][0] for source in reached})
        numbers = [number for number in range(size) if supports[number] and supports[number] <= set(state)]
        if args.fault == "derived" and numbers:
            numbers = numbers[:-1]
        if not numbers:
            refused[net] = None
            return False
        states = 1 << len(state)
        cells, word_sources = patched.cone([variables[number] for number in numbers])
        trial = {source: numpy.zeros(states, dtype=bool) for source in word_sources}
        for position, bit in enumerate(state):
            trial[bit] = (numpy.arange(states) >> position) & 1 == 1
        decided = patched.evaluate(cells, dict(trial), states)
        local = {}
        for source in reached:
            bit, inverted = register_bits[source]
            local[source] = pack(~trial[bit] if inverted else trial[bit])
        state_mask = (1 << states) - 1
        local.update({name: state_mask if high else 0 for name, high in constants.items()})
        order, _ = netlist.cone(net, set(local))
        netlist.evaluate(order, local, state_mask)
        result = numpy.unpackbits(numpy.frombuffer(local[net].to_bytes(states // 8 + 1, "little"), dtype=numpy.uint8),
                                 bitorder="little")[:states].astype(bool)
        combination = numpy.zeros(states, dtype=numpy.int64)
        for position, number in enumerate(numbers):
            combination |= decided[variables[number]].astype(numpy.int64) << position
        high, low = set(combination[result].tolist()), set(combination[~result].tolist())
        if high & low or len(high | low) < 1 << len(numbers):
            refused[net] = (numbers, len(state), "a combination of them gives both values" if high & low
                            else "a combination of them never occurs")
            return False
        table = 0
        for entry in high:
            term = mask
            for position, number in enumerate(numbers):
                term &= patterns[number] if (entry >> position) & 1 else patterns[number] ^ mask
            table |= term
        if net in values:
            random_table = 0
            for entry in high:
                term = full
                for position, number in enumerate(numbers):
                    term &= signatures[number] if (entry >> position) & 1 else signatures[number] ^ full
                random_table |= term
            if random_table != values[net]:
                raise Failure(f"{net} is proved a function of the cut but differs from it on random states")
        exact[net] = table
        derived[net] = (numbers, len(state), "".join("1" if entry in high else "0"
                                                     for entry in range(1 << len(numbers))))
        return True

    def exact_of(net):
        if net not in exact and net not in refused:
            order, reached = netlist.cone(net, set(exact) | set(refused))
            for source in reached:
                derive(source)
            for current in order:
                _, function, inputs = netlist.gate(current)
                if all(name is None or name in exact for name in inputs):
                    exact[current] = function(mask, *[exact[name] if name is not None else 0 for name in inputs])
                else:
                    derive(current)
        return exact.get(net)

    cut_arrays = {}
    for number, bit in enumerate(variables):
        cut_arrays[bit] = (numpy.arange(assignments) >> number) & 1 == 1
    rtl_cells, _ = patched.cone(target_new, stop=variables)
    expected = pack(patched.evaluate(rtl_cells, dict(cut_arrays), assignments)[target_new[0]])
    base_arrays = {bit: cut_arrays[variables[number]] for number, bit in enumerate(value_old + operand_old)}
    base_cells, _ = base.cone(target_base, stop=value_old + operand_old)
    expected_old = pack(base.evaluate(base_cells, base_arrays, assignments)[target_base[0]])

    # Leaves of the new logic
    design = Design(full, mask)

    # Copies behind delay cells or the weakest drivers are passed over, since
    # the new wires to the spare groups would slow them down further.
    def driver_kind(net):
        driver = netlist.driver.get(net, ("<port>", ""))
        return netlist.instances[driver[0]][0] if driver[0] in netlist.instances else ""

    slacks = {}
    if args.slacks:
        with open(args.slacks) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2:
                    slacks[words[0]] = float(words[1])
    considered = set()

    def preferred(nets, value_exact):
        usable = [net for net in nets if not WEAK_DRIVER.match(driver_kind(net)) and exact_of(net) == value_exact]
        considered.update(usable)
        return min(usable, key=lambda net: (-slacks.get(net, 0.0), len(netlist.loads.get(net, [])), net)) if usable else None

    def existing(signature, value_exact):
        nets = {}
        for negated, listed in nets_of(signature).items():
            chosen = preferred(listed, value_exact ^ mask if negated else value_exact)
            if chosen:
                nets[negated] = chosen
        return nets

    leaves = [design.leaf(f"cut bit {number}", existing(signatures[number], patterns[number]),
                          signatures[number], patterns[number]) for number in range(size)]
    value_leaves, operand_leaves = leaves[:len(value)], leaves[len(value):]

    # Upper value bits from ORs that the netlist already has, or NORs
    low = ((1 << len(operand)) - 1 + constant_new).bit_length()
    upper = set(range(low, len(value)))
    subsets = collections.defaultdict(dict)
    for net, signature in values.items():
        for negated in (False, True):
            ones = signature ^ full if negated else signature
            covered = frozenset(index for index in upper if signatures[index] & ~ones & full == 0)
            if len(covered) < 2 or WEAK_DRIVER.match(driver_kind(net)):
                continue
            union = 0
            for index in covered:
                union |= patterns[index]
            if exact_of(net) == (union ^ mask if negated else union):
                known_net = subsets[covered].get(negated)
                if known_net is None or (slacks.get(net, 0.0), known_net) > (slacks.get(known_net, 0.0), net):
                    subsets[covered][negated] = net
                considered.add(net)
    cover, left = [], set(upper)
    while left:
        chosen = max(subsets.items(), default=None,
                     key=lambda item: (len(item[0] & left), -len(item[0] - left),
                                       max(slacks.get(net, 0.0) for net in item[1].values()), sorted(item[1].values())))
        if chosen is None or len(chosen[0] & left) < 2:
            break
        covered, nets = chosen
        union = 0
        for index in covered:
            union |= patterns[index]
        signature = values[nets[False]] if False in nets else values[nets[True]] ^ full
        cover.append(design.leaf(f"upper bits {sorted(covered)}", dict(nets), signature, union))
        left -= covered
    cover += [value_leaves[index] for index in sorted(left)]
    note(f"upper value bits {low} to {len(value) - 1}: {len(cover)} terms on "
         + " ".join(design.signals[leaf]["nets"].get(False) or "~" + design.signals[leaf]["nets"].get(True, "?")
                    for leaf in cover))

    def leaf_slack(leaf):
        return max((slacks.get(net, 0.0) for net in design.signals[leaf]["nets"].values()), default=0.0)

    root, root_terms = build_comparison(design, value_leaves, operand_leaves, constant_new, cover, leaf_slack)
    if design.signals[root]["exact"] != expected:
        raise Failure("the built comparison differs from the patched RTL")
    for signal in design.signals:
        if signal["op"] != "leaf":
            signal["nets"] = existing(signal["signature"], signal["exact"])
    if args.candidates:
        with open(args.candidates, "w") as stream:
            stream.write("".join(f"{net}\n" for net in sorted(considered)))
        note(f"candidates: {len(considered)} nets in {args.candidates}")
        write_report(args.report, lines)
        return 0
    tight = set()
    for index, signal in enumerate(design.signals):
        for negated, net in signal["nets"].items():
            if args.slacks and slacks.get(net, 0.0) < args.slack_margin:
                tight.add((index, negated))
    if args.slacks:
        note(f"slack: {len(tight)} of the nets on offer have less than {args.slack_margin:g} ps in the base")

    # Pins that read the old comparison
    # Synthesis may read parts of the old comparison apart, such as the upper
    # bits in one gate and the low compare in another, which an OR joins
    # later. A net of the old comparison's cone that reads both the value and
    # the operand is such a part, and where a gate outside the cone reads it,
    # the pin moves: to the new signal where the part implies the old one,
    # and to its complement where it implies the old complement. Nets of the
    # value or the operand alone, such as ORs of the upper bits, serve other
    # logic too and stay.
    def depends(value_exact, numbers):
        for number in numbers:
            low_half = value_exact & ~patterns[number] & mask
            high_half = (value_exact & patterns[number]) >> (1 << number)
            if low_half != high_half:
                return True
        return False

    old_all = set(old_nets[False]) | set(old_nets[True])
    inside, behind = set(), set()
    for net in sorted(old_all):
        if exact_of(net) is None:
            order, _ = netlist.cone(net, set(exact))
            tried = [name for name in order if refused.get(name)]
            if tried:
                numbers, width, problem = refused[tried[0]]
                raise Failure(f"behind the cut: {net} reads {tried[0]}, which is no function of "
                              + ", ".join(bit_label(number) for number in numbers)
                              + f" over the states of its {width} register bits, since {problem}")
            raise Failure(f"{net} depends on more than the cut")
        order, reached = netlist.cone(net, set(cut) | set(constants) | set(derived))
        if reached:
            raise Failure(f"{net} depends on more than the cut")
        inside.update(order)
        behind.update(name for current in order for name in netlist.gate(current)[2] if name in derived)
        if net in derived:
            behind.add(net)
    for net in sorted(behind):
        numbers, width, table = derived[net]
        if depends(exact[net], range(len(value))) and depends(exact[net], range(len(value), size)):
            raise Failure(f"{net} reads value and operand from registers behind the cut, "
                          "so parts of the old comparison could hide in its cone")
        note(f"behind the cut: {net} equals the function {table} of "
             + ", ".join(bit_label(number) for number in numbers)
             + f" over all {1 << width} states of its {width} register bits")
    parts = {net for net in inside if depends(exact_of(net), range(len(value)))
             and depends(exact_of(net), range(len(value), size))}
    moves = []
    for net in sorted(parts):
        value_exact = exact_of(net)
        for instance, pin in netlist.loads.get(net, []):
            kind, pins = netlist.instances[instance]
            cell = library.get(kind, {"pins": {}})
            outputs = [pins[name] for name, data in cell["pins"].items() if data.get("direction") == "output" and name in pins]
            if any(output in parts for output in outputs):
                continue
            if value_exact & ~expected_old & mask == 0:
                negated = False
            elif value_exact & expected_old == 0:
                negated = True
            else:
                raise Failure(f"{instance}/{pin} reads {net} of the old comparison, which is neither a part of it "
                              "nor of its complement")
            whole = value_exact == (expected_old ^ mask if negated else expected_old)
            moves.append((instance, pin, net, negated, whole))
    if not moves:
        raise Failure(f"{args.signal} has no loads outside its own cone")
    note(f"old comparison: {len(parts)} of the {len(inside)} nets of its cone read value and operand, "
         f"and gates outside read them on {len(moves)} pins")
    readers = {move[0] for move in moves}
    # The pin left behind is one on the old signal itself that reaches the
    # most registers. A pin whose gate is masked wherever the two compares
    # differ would pass the registers' check and prove nothing.
    if args.fault == "pins" and len(moves) > 1:
        left = max(range(len(moves)), key=lambda number: (
            moves[number][4] and not moves[number][3], len(affected_registers(netlist, {moves[number][0]})), -number))
        note(f"fault: {moves[left][0]}/{moves[left][1]} stays on {moves[left][2]}")
        moves = moves[:left] + moves[left + 1:]

    # Kinds of a spare group
    groups = collections.defaultdict(dict)
    masters = {}
    for name, (kind, pins) in netlist.instances.items():
        found, kind_found = SPARE_NAME.match(name), GATE_KIND.match(kind)
        if found and kind_found:
            groups[int(found.group(1))][found.group(2)] = kind_found.group(1)
            masters.setdefault(kind_found.group(1), kind)
    if not groups:
        raise Failure("no spare groups in the netlist")
    per_group = collections.Counter(groups[min(groups)].values())
    for kind in list(per_group):
        cell = library[masters[kind]]
        if cell["sequential"] or not any(data.get("direction") == "input" for data in cell["pins"].values()):
            del per_group[kind]

    # Registers behind the moved pins, base and patched, on random states.
    # Half the states are drawn where the old and the new comparison
    # disagree, since only there can a pin that was left behind show.
    targets = affected_registers(netlist, readers)
    generator = numpy.random.default_rng(args.seed + 1)
    draws = 16 * count
    focus_cells, focus_sources = base.cone(target_base)
    focus_arrays = random_state(base, focus_sources, draws, generator)
    old_values = base.evaluate(focus_cells, dict(focus_arrays), draws)[target_base[0]]
    patched_cells, patched_sources = patched.cone(target_new)
    by_name = {}
    for bit in focus_sources:
        for key in register_keys(base, bit):
            by_name[key] = focus_arrays[bit]
    patched_arrays = {}
    for bit in patched_sources:
        keys = [key for key in register_keys(patched, bit) if key in by_name]
        if not keys:
            raise Failure("the patched comparison reads a register that the base one does not")
        patched_arrays[bit] = by_name[keys[0]]
    new_values = patched.evaluate(patched_cells, patched_arrays, draws)[target_new[0]]
    disagree = numpy.flatnonzero(old_values != new_values)[:count // 2]
    chosen = numpy.concatenate([disagree, generator.integers(0, draws, count - len(disagree))])
    focus = {key: array[chosen] for key, array in by_name.items()}
    differ = register_mismatches(netlist, base, registers, targets, constants, count, generator, focus)
    if differ:
        raise Failure(f"the base netlist differs from the base RTL on {len(differ)} of {len(targets)} registers "
                      f"behind the moved pins ({', '.join(differ[:3])}), so the simulation cannot judge the patch")

    # What each moved pin reads
    # A pin on the old signal's own net reads the new one. A pin on a part
    # may read the new signal or one of its two terms (upper bits, low
    # chain), which skips the last gate on its path; the terms serve only
    # where the registers behind the pins still agree with the patched RTL.
    # Choices that split the parts come first, the whole signal last.
    part_pins = [number for number, move in enumerate(moves) if not move[4]]
    choices = [()]
    for _ in part_pins:
        choices = [choice + (signal,) for choice in choices for signal in [root] + root_terms]
    if len(part_pins) > 3:
        choices = [tuple(root for _ in part_pins)]
    choices.sort(key=lambda choice: (-len(set(choice) & set(root_terms)), -sum(signal != root for signal in choice)))

    def plan_for(choice):
        reads = {}
        for number, move in enumerate(moves):
            reads[number] = (choice[part_pins.index(number)] if number in part_pins else root, move[3])
        wanted = set(reads.values())
        for group_count in range(1, len(groups) + 1):
            capacity = {kind: number * group_count for kind, number in per_group.items()}
            gates = map_design(design, wanted, capacity, args.gate_limit, tight)
            if gates is not None or sum(capacity.values()) > 2 * args.gate_limit:
                break
        if gates is None:
            return None
        if args.direct_root:
            gates = direct_root(gates, per_group)
            group_count = max(group_count, *(-(-count // per_group[kind]) for kind, count
                                             in collections.Counter(gate[0] for gate in gates).items()))
        net_of = {(index, negated): net for index, signal in enumerate(design.signals)
                  for negated, net in signal["nets"].items()}
        plan = []
        for number, (kind, literals, output) in enumerate(gates):
            net_of[output] = f"eco_{number}"
            cell = library[masters[kind]]
            inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
            output_pin = next(pin for pin, data in cell["pins"].items() if data.get("direction") == "output")
            plan.append((kind, masters[kind], list(zip(inputs, [net_of[literal] for literal in literals])),
                         output_pin, f"eco_{number}"))
        return gates, group_count, plan, {number: (literal, net_of[literal]) for number, literal in reads.items()}

    def label(signal):
        return "the new signal" if signal == root else "its upper bits" if signal == root_terms[0] else "its low chain"

    for choice in choices:
        mapped = plan_for(choice)
        if mapped is None:
            continue
        gates, group_count, plan, reads = mapped
        if args.fault == "gate":
            kind, master, pins, output_pin, output_net = plan[0]
            wrong = next(net for net in cut if net not in {net for _, net in pins})
            plan[0] = (kind, master, [(pins[0][0], wrong)] + pins[1:], output_pin, output_net)
            note(f"fault: {output_net} reads {wrong} on {pins[0][0]}")

        # Proof of the gates over the cut: each net that a pin reads holds
        # its signal, and the signal's whole equals the patched RTL
        for kind, master, pins, output_pin, output_net in plan:
            function, inputs = netlist.function(master, output_pin)
            connection = dict(pins)
            arguments = []
            for pin in inputs:
                argument = exact_of(connection[pin])
                if argument is None:
                    raise Failure(f"{connection[pin]} depends on more than the cut")
                arguments.append(argument)
            exact[output_net] = function(mask, *arguments)
        for number, ((signal, negated), net) in sorted(reads.items()):
            want = design.signals[signal]["exact"]
            if exact_of(net) != (want ^ mask if negated else want):
                note(f"FAIL proof: {net} is not {'the complement of ' if negated else ''}{label(signal)} "
                     f"over the {assignments} assignments of the cut")
                write_report(args.report, lines)
                return 1

        undo = apply_patch(netlist, plan, [(move[0], move[1], move[2], reads[number][1])
                                           for number, move in enumerate(moves)])
        differ = register_mismatches(netlist, patched, registers, targets, constants, count, generator, focus)
        undo()
        if not differ:
            break
        note(f"registers: with " + ", ".join(f"{moves[number][0]}/{moves[number][1]} on {label(signal)}"
                                             for number, signal in zip(part_pins, choice))
             + f", {len(differ)} of the {len(targets)} registers behind the pins differ from the patched RTL")
    else:
        note(f"FAIL registers: no choice of nets for the moved pins leaves the {len(targets)} registers behind "
             f"them as the patched RTL has them on {count} random states")
        write_report(args.report, lines)
        return 1

    note(f"PASS proof: the new {args.signal} equals the patched RTL over all {assignments} assignments of "
         f"{size} cut bits, each of {len(cut)} cut nets equal to its RTL bit")
    note(f"PASS registers: the {len(targets)} registers behind the moved pins agree with the patched RTL on "
         f"{count} random states, {len(disagree)} of them where the old and new comparison disagree, "
         "as the base agrees with the base RTL")
    read = sorted({design.signals[literal[0]]["nets"][literal[1]] for _, literals, _ in gates for literal in literals
                   if literal[0] != "helper" and literal in tight})
    if args.slacks:
        note("tight nets read: " + (", ".join(f"{net} ({slacks.get(net, 0.0):.1f} ps)" for net in read) or "none"))
    used = collections.Counter(gate[0] for gate in gates)
    note(f"mapping: {len(gates)} spare gates from {group_count} groups: "
         + ", ".join(f"{number} {kind}" for kind, number in sorted(used.items())))

    # Plan for the layout step
    with open(args.plan, "w") as stream:
        stream.write(f"set eco_groups {group_count}\nset eco_gates {{\n")
        for kind, master, pins, output_pin, output_net in plan:
            connections = " ".join(f"{pin} {net}" for pin, net in pins)
            stream.write(f"  {{{kind} {{{connections}}} {output_pin} {output_net}}}\n")
        stream.write("}\nset eco_moves {\n")
        for number, (instance, pin, net, negated, whole) in enumerate(moves):
            stream.write(f"  {{{{{instance}}} {pin} {{{net}}} {reads[number][1]}}}\n")
        stream.write("}\n")
    for number, (instance, pin, net, negated, whole) in enumerate(moves):
        signal = reads[number][0][0]
        note(f"move: {instance}/{pin} from {net} to {reads[number][1]}, "
             f"{'the complement of ' if negated else ''}{label(signal)}")
    for kind, master, pins, output_pin, output_net in plan:
        note(f"gate: {output_net} = {kind}(" + ", ".join(f"{pin} {net}" for pin, net in pins) + ")")
    write_report(args.report, lines)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as problem:
        print(f"FAIL {problem}")
        sys.exit(1)
