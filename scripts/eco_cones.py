#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists."""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Flat netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ]+|\[\d+(?::\d+)?\]|[(),;.{}=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as file:
            items = list(tokens(file.read()))
        position = 0
        module_seen = False
        while position < len(items):
            item = items[position]
            if item == "module":
                module_seen = True
                while items[position] != ";":
                    position += 1
            elif item in ("input", "output", "inout", "wire"):
                kind = item
                position += 1
                width = None
                if items[position].startswith("["):
                    width = items[position]
                    position += 1
                names = []
                while items[position] != ";":
                    if items[position] != ",":
                        names.append(name_of(items[position]))
                    position += 1
                if kind != "wire":
                    for name in names:
                        if width:
                            high, low = (int(value) for value in width[1:-1].split(":"))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = kind
                        else:
                            self.ports[name] = kind
            elif item == "assign":
                raise SystemExit(f"eco_cones: {path}: assign statements are not handled")
            elif item == "endmodule":
                break
            elif module_seen and position + 2 < len(items) and items[position + 2] == "(" \
                    and re.match(r"[A-Za-z_]", item):
                cell = item
                instance = name_of(items[position + 1])
                position += 2
                if items[position] != "(":
                    raise SystemExit(f"eco_cones: {path}: cannot read instance {instance}")
                position += 1
                connections = {}
                while items[position] != ")":
                    if items[position] == ".":
                        pin = items[position + 1]
                        if items[position + 2] != "(":
                            raise SystemExit(f"eco_cones: {path}: cannot read pin {pin} of {instance}")
                        position += 3
                        net = None
                        if items[position] == "{":
                            bits = []
                            position += 1
                            while items[position] != "}":
                                if items[position] != ",":
                                    bit = name_of(items[position])
                                    if items[position + 1].startswith("["):
                                        position += 1
                                        bit += items[position]
                                    bits.append(bit)
                                position += 1
                            position += 1
                            for index, bit in enumerate(reversed(bits)):
                                connections[f"{pin}[{index}]"] = bit
                        elif items[position] != ")":
                            net = name_of(items[position])
                            position += 1
                            if position < len(items) and items[position].startswith("["):
                                net += items[position]
                                position += 1
                        if items[position] != ")":
                            raise SystemExit(f"eco_cones: {path}: cannot read the net on {instance}/{pin}")
                        position += 1
                        if net is not None:
                            connections[pin] = net
                    else:
                        position += 1
                pins = directions.get(cell)
                if pins is None and not connections:
                    continue
                self.instances[instance] = (cell, connections)
                if pins is None:
                    raise SystemExit(f"eco_cones: {path}: no Liberty cell {cell}")
                for pin, net in connections.items():
                    direction = pins.get(pin, pins.get(pin.split("[")[0]))
                    if direction is None:
                        raise SystemExit(f"eco_cones: {path}: {cell} has no pin {pin}")
                    if direction == "output":
                        if net in self.drivers:
                            raise SystemExit(f"eco_cones: {path}: net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
            position += 1


# Liberty functions

def parse_function(text):
    """Boolean expression as nested tuples: ("var", name), ("not", x), ("and"|"or"|"xor", x, y)."""
    items = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^()']|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return ("not", primary())
        if item == "(":
            value = either()
            if take() != ")":
                raise SystemExit(f"eco_cones: cannot read function {text!r}")
            result = value
        elif item in ("0", "1"):
            result = ("const", item)
        elif re.match(r"[A-Za-z_]", item):
            result = ("var", item)
        else:
            raise SystemExit(f"eco_cones: cannot read function {text!r}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def both():
        value = exclusive()
        while peek() == "&" or (peek() is not None and (peek() in "(!01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() == "&":
                take()
            value = ("and", value, exclusive())
        return value

    def either():
        value = both()
        while peek() == "|":
            take()
            value = ("or", value, both())
        return value

    result = either()
    if position != len(items):
        raise SystemExit(f"eco_cones: cannot read function {text!r}")
    return result


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "const":
        return mask if tree[1] == "1" else 0
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def expression(tree, names):
    kind = tree[0]
    if kind == "const":
        return "true" if tree[1] == "1" else "false"
    if kind == "var":
        return names[tree[1]]
    if kind == "not":
        return f"(not {expression(tree[1], names)})"
    return f"({kind} {expression(tree[1], names)} {expression(tree[2], names)})"


def read_liberty(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    tree = parse_function(match.group(1))
                    functions.setdefault(cell, {})[pin] = (tree, sorted(variables(tree)))
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                if cell and re.match(r"\s*memory\s*\(", line):
                    sequential.add(cell)
    return directions, functions, sequential


def direction_of(directions, cell, pin):
    pins = directions[cell]
    return pins.get(pin, pins.get(pin.split("[")[0]))


def matches(name, pattern):
    """Glob with * alone, so that bus indexes in brackets match literally."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def base_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def family(cell):
    return re.sub(r"_\d+$", "", cell)


# Cone signatures
# A net's signature hashes the cell families and pins of its fan-in cone down to register outputs,
# ports and constants. Buffers are transparent, so that buffered and unbuffered copies match.

class Signer:
    def __init__(self, netlist, directions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.sequential = sequential
        self.memo = {}

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in self.netlist.ports:
                return ("port", net)
            return ("undriven",)
        instance, pin = driver
        cell = self.netlist.instances[instance][0]
        if cell in self.sequential:
            return ("register", base_name(instance), pin)
        if family(cell).endswith("__conb"):
            return ("constant", pin)
        return None

    def sign(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            cell, connections = self.netlist.instances[instance]
            inputs = sorted((name, value) for name, value in connections.items()
                            if self.directions[cell].get(name) == "input")
            missing = [value for _, value in inputs if value not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if re.search(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)$", family(cell)) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                key = (family(cell), pin, tuple((name, self.memo[value]) for name, value in inputs))
                self.memo[current] = hashlib.sha1(repr(key).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


# Functional matching
# Random simulation pairs each net of the new cones with a net of the layout that has the same
# values, or the inverse; the solver then proves each pair over the register outputs and ports.

WIDTH = 4096


class Functions:
    def __init__(self, netlist, directions, functions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.values = {}

    def leaf(self, net):
        """(kind, key, inverted) for a net that no gate of logic drives."""
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in self.netlist.ports:
                return ("port", net, False)
            return ("constant", "0", False)
        instance, pin = driver
        cell = self.netlist.instances[instance][0]
        if cell in self.sequential:
            if pin == "Q_N":
                return ("register", (base_name(instance), "Q"), True)
            return ("register", (base_name(instance), pin), False)
        if family(cell).endswith("__conb"):
            return ("constant", "1" if pin == "HI" else "0", False)
        if pin not in self.functions.get(cell, {}):
            raise SystemExit(f"eco_cones: no function for {cell}/{pin}")
        return None

    def inputs(self, net):
        instance, pin = self.netlist.drivers[net]
        cell, connections = self.netlist.instances[instance]
        return cell, pin, connections

    def simulate(self, net):
        mask = (1 << WIDTH) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                kind, key, inverted = leaf
                if kind == "constant":
                    value = mask if key == "1" else 0
                else:
                    value = random.Random(repr((kind, key))).getrandbits(WIDTH)
                self.values[current] = mask ^ value if inverted else value
                stack.pop()
                continue
            cell, pin, connections = self.inputs(current)
            missing = [connections[name] for name in self.functions[cell][pin][1]
                       if connections.get(name) not in self.values and name in connections]
            if missing:
                stack.extend(missing)
                continue
            tree, names = self.functions[cell][pin]
            values = {name: self.values[connections[name]] if name in connections else 0 for name in names}
            self.values[current] = evaluate(tree, values, mask)
            stack.pop()
        return self.values[net]


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for branch in tree[1:]:
            variables(branch, found)
    return found


def prove(pairs, sides):
    """Prove each new net equal to an old net, its inverse, or a gate of two old nets (operation xor,
    andnot or or); return the list of results, True only where proved."""
    if not pairs:
        return []
    names = {}
    lines = ["(set-option :timeout 20000)"]
    leaves = {}

    def name_of_net(side, net):
        key = (side, net)
        if key in names:
            return names[key]
        functions = sides[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in names:
                stack.pop()
                continue
            leaf = functions.leaf(current)
            if leaf is not None:
                kind, leaf_key, inverted = leaf
                if kind == "constant":
                    text = "true" if leaf_key == "1" else "false"
                else:
                    if (kind, leaf_key) not in leaves:
                        leaves[(kind, leaf_key)] = f"x{len(leaves)}"
                        lines.append(f"(declare-const {leaves[(kind, leaf_key)]} Bool)")
                    text = leaves[(kind, leaf_key)]
                    if inverted:
                        text = f"(not {text})"
                names[(side, current)] = text
                stack.pop()
                continue
            cell, pin, connections = functions.inputs(current)
            tree, used = functions.functions[cell][pin]
            missing = [connections[name] for name in used if name in connections
                       and (side, connections[name]) not in names]
            if missing:
                stack.extend(missing)
                continue
            symbols = {name: names[(side, connections[name])] if name in connections else "false" for name in used}
            label = f"{side}{len(names)}"
            lines.append(f"(define-fun {label} () Bool {expression(tree, symbols)})")
            names[(side, current)] = label
            stack.pop()
        return names[key]

    for new_net, operation, first, second in pairs:
        left = name_of_net("n", new_net)
        right = name_of_net("o", first)
        if operation == "inverse":
            right = f"(not {right})"
        elif operation == "xor":
            right = f"(xor {right} {name_of_net('o', second)})"
        elif operation == "andnot":
            right = f"(and {right} (not {name_of_net('o', second)}))"
        elif operation == "or":
            right = f"(or {right} {name_of_net('o', second)})"
        lines.append(f"(push)(assert (distinct {left} {right}))(check-sat)(pop)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as file:
        file.write("\n".join(lines) + "\n")
        path = file.name
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise SystemExit(f"eco_cones: the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr[:400]}")
    return [answer == "unsat" for answer in answers]



def endpoints(netlist, directions, sequential):
    """Register data pins, macro inputs and output ports, keyed by a name common to both netlists."""
    points = {}
    for instance, (cell, connections) in netlist.instances.items():
        if cell not in sequential:
            continue
        for pin, net in connections.items():
            if direction_of(directions, cell, pin) == "input" and pin not in ("CLK", "CLK_N", "GATE", "clk0", "clk1"):
                points[("pin", base_name(instance), pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[("port", port)] = port
    return points


def tcl_value(value):
    """Tcl list or dict literal; names hold no braces, so braces quote them."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"eco_cones: cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="registers whose function changes")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_2", help="cell for a net proved inverse")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="the same patch as a Tcl dict, for the layout script")
    arguments = parser.parse_args()

    directions, functions, sequential = read_liberty(arguments.liberty)
    print(f"eco_cones: reading {arguments.old}", flush=True)
    old = Netlist(arguments.old, directions)
    print(f"eco_cones: reading {arguments.new}", flush=True)
    new = Netlist(arguments.new, directions)
    if old.ports != new.ports:
        raise SystemExit("eco_cones: the ports differ, which this patch cannot carry")

    old_signer = Signer(old, directions, sequential)
    new_signer = Signer(new, directions, sequential)
    old_points = endpoints(old, directions, sequential)
    new_points = endpoints(new, directions, sequential)

    # Registers of both netlists by name
    old_registers = {base_name(name): name for name, (cell, _) in old.instances.items() if cell in sequential}
    new_registers = {base_name(name): name for name, (cell, _) in new.instances.items() if cell in sequential}
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise SystemExit(f"eco_cones: registers removed by the change are not handled: {removed[:5]}")
    added = sorted(set(new_registers) - set(old_registers))
    for name in set(new_registers) & set(old_registers):
        old_cell = old.instances[old_registers[name]][0]
        new_cell = new.instances[new_registers[name]][0]
        if re.sub(r"__s(e?df)", r"__\1", family(old_cell)) != family(new_cell):
            raise SystemExit(f"eco_cones: register {name} changes from {old_cell} to {new_cell}")

    # Endpoints of the changed registers whose cone differs
    # Synthesis restructures the whole design after any change, so the registers whose function
    # changes are named, and the equivalence proof of the result holds the list to the RTL.
    changed = []
    named = set()
    for point, net in sorted(new_points.items()):
        if point[0] != "pin" or point[1] in added:
            continue
        if not any(matches(point[1], pattern) for pattern in arguments.registers):
            continue
        named.add(point[1])
        if point not in old_points:
            raise SystemExit(f"eco_cones: endpoint {point} is new on an old register")
        if new_signer.sign(net) != old_signer.sign(old_points[point]):
            changed.append(point)
    unmatched = [pattern for pattern in arguments.registers
                 if not any(matches(name, pattern) for name in named)]
    if unmatched:
        raise SystemExit(f"eco_cones: no register matches {unmatched}")
    print(f"eco_cones: {len(added)} new registers, {len(named)} named registers, "
          f"{len(changed)} of their pins with a changed cone", flush=True)

    # Old nets by signature, through the name of their driver, for reuse in the layout
    reusable = {}
    for net, (instance, pin) in old.drivers.items():
        cell = old.instances[instance][0]
        if cell in sequential or family(cell).endswith("__conb"):
            continue
        reusable.setdefault(old_signer.sign(net), (instance, pin))

    # One gate on the old input of a changed pin, where the change is an exclusive-or, a clear or a
    # set by a net that the layout already has. This keeps the old path and adds one stage to it.
    old_functions = Functions(old, directions, functions, sequential)
    new_functions = Functions(new, directions, functions, sequential)
    mask = (1 << WIDTH) - 1
    by_values = {}
    for net, (instance, pin) in old.drivers.items():
        cell = old.instances[instance][0]
        if cell in sequential or family(cell).endswith("__conb") or re.search(r"__clk(inv|buf)", cell):
            continue
        value = old_functions.simulate(net)
        buffered = re.search(r"__(buf|dlygate|dlymetal)", cell) is not None
        if value not in by_values or (not buffered and by_values[value][1]):
            by_values[value] = (net, buffered)
    gate_trials = []
    for point in changed:
        old_value = old_functions.simulate(old_points[point])
        new_value = new_functions.simulate(new_points[point])
        difference = old_value ^ new_value
        if difference == 0 or difference not in by_values:
            continue
        if new_value & ~old_value & mask == 0:
            operation = "andnot"
        elif old_value & ~new_value & mask == 0:
            operation = "or"
        else:
            operation = "xor"
        gate_trials.append((point, operation, by_values[difference][0]))
    proved = prove([(new_points[point], operation, old_points[point], control)
                    for point, operation, control in gate_trials], {"n": new_functions, "o": old_functions})
    patch_gates = {point: (operation, control) for (point, operation, control), good in zip(gate_trials, proved) if good}
    print(f"eco_cones: {len(patch_gates)} of {len(changed)} changed pins take one gate on their old input", flush=True)

    # Walk the new cones from the other changed endpoints and the inputs of the new registers
    roots = [new_points[point] for point in changed if point not in patch_gates]
    for name in added:
        instance = new_registers[name]
        cell, connections = new.instances[instance]
        for pin, net in connections.items():
            if direction_of(directions, cell, pin) == "input" and pin not in ("CLK", "CLK_N", "GATE"):
                roots.append(net)

    def leaf_source(net):
        driver = new.drivers.get(net)
        if driver is None:
            if net in new.ports:
                return {"kind": "port", "name": net}
            raise SystemExit(f"eco_cones: net {net} has no driver")
        instance, pin = driver
        cell = new.instances[instance][0]
        if cell in sequential:
            return {"kind": "register", "name": base_name(instance), "pin": pin}
        if family(cell).endswith("__conb"):
            return {"kind": "constant", "value": 1 if pin == "HI" else 0}
        return None

    cone = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if leaf_source(net) is not None:
            continue
        cone.append(net)
        instance, pin = new.drivers[net]
        cell, connections = new.instances[instance]
        for name, value in connections.items():
            if direction_of(directions, cell, name) == "input":
                stack.append(value)

    # Candidates in the layout: the same cone structure first, then the same simulated values
    candidates = []
    for net in cone:
        match = reusable.get(new_signer.sign(net))
        if match is not None:
            candidates.append((net, old.instances[match[0]][1][match[1]], False, True))
            continue
        value = new_functions.simulate(net)
        if value in by_values:
            candidates.append((net, by_values[value][0], False, False))
        elif mask ^ value in by_values:
            candidates.append((net, by_values[mask ^ value][0], True, False))
    to_prove = [(net, "inverse" if inverted else "same", old_net, None)
                for net, old_net, inverted, structural in candidates if not structural]
    print(f"eco_cones: {len(cone)} nets in the new cones, {len(candidates) - len(to_prove)} with the same "
          f"structure in the layout, {len(to_prove)} more with the same simulated values", flush=True)
    proved = prove(to_prove, {"n": new_functions, "o": old_functions})
    matched = {}
    answers = iter(proved)
    for net, old_net, inverted, structural in candidates:
        if structural or next(answers):
            matched[net] = (old_net, inverted)
    print(f"eco_cones: {len(matched)} nets of the new cones proved equal to a net of the layout "
          f"({sum(1 for _, inverted in matched.values() if inverted)} of them inverted)", flush=True)

    cells = {}
    sources = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in sources:
            continue
        source = leaf_source(net)
        if source is not None:
            sources[net] = source
            continue
        instance, pin = new.drivers[net]
        cell, connections = new.instances[instance]
        if net in matched:
            old_net, inverted = matched[net]
            old_instance, old_pin = old.drivers[old_net]
            if not inverted:
                sources[net] = {"kind": "instance", "name": old_instance, "pin": old_pin}
                continue
            key = f"@{old_instance}/{old_pin}"
            sources[key] = {"kind": "instance", "name": old_instance, "pin": old_pin}
            name = f"{arguments.prefix}inverse_{len(cells)}"
            sources[net] = {"kind": "new", "instance": name, "pin": "Y"}
            cells[name] = {"cell": arguments.inverter, "connections": {"A": key, "Y": net}}
            continue
        sources[net] = {"kind": "new", "instance": arguments.prefix + instance.strip("_"), "pin": pin}
        cells[arguments.prefix + instance.strip("_")] = {
            "cell": cell,
            "connections": {name: value for name, value in connections.items()},
        }
        for name, value in connections.items():
            if direction_of(directions, cell, name) == "input":
                stack.append(value)

    # Registers that the change adds, and the pins that it rewires
    registers = {}
    for name in added:
        cell, connections = new.instances[new_registers[name]]
        registers[name] = {"cell": cell, "instance": new_registers[name], "connections": connections}
    def old_source(net):
        driver = old.drivers.get(net)
        if driver is None:
            if net in old.ports:
                return {"kind": "port", "name": net}
            raise SystemExit(f"eco_cones: layout net {net} has no driver")
        instance, pin = driver
        if old.instances[instance][0] in sequential:
            return {"kind": "register", "name": base_name(instance), "pin": pin}
        return {"kind": "instance", "name": instance, "pin": pin}

    gates = {"xor": ("sky130_fd_sc_hd__xor2_1", "B", "A"), "andnot": ("sky130_fd_sc_hd__and2b_1", "B", "A_N"),
             "or": ("sky130_fd_sc_hd__or2_1", "B", "A")}
    rewired = []
    for point in changed:
        if point not in patch_gates:
            rewired.append({"register": point[1], "pin": point[2], "net": new_points[point]})
            continue
        operation, control = patch_gates[point]
        cell, data_pin, control_pin = gates[operation]
        name = f"{arguments.prefix}patch_{len(cells)}"
        output = f"@{name}/X"
        sources[f"@old/{old_points[point]}"] = old_source(old_points[point])
        sources[f"@old/{control}"] = old_source(control)
        sources[output] = {"kind": "new", "instance": name, "pin": "X"}
        cells[name] = {"cell": cell, "connections": {data_pin: f"@old/{old_points[point]}",
                                                     control_pin: f"@old/{control}", "X": output}}
        rewired.append({"register": point[1], "pin": point[2], "net": output})
        print(f"eco_cones: {point[1]}/{point[2]} becomes {operation} of its old input and {control}")
    outputs = [point[1] for point in changed if point[0] == "port"]
    if outputs:
        raise SystemExit(f"eco_cones: output ports change, which this patch does not carry: {outputs}")

    patch = {
        "old": arguments.old,
        "new": arguments.new,
        "cells": cells,
        "nets": sources,
        "registers": registers,
        "rewired": rewired,
    }
    with open(arguments.out, "w") as file:
        json.dump(patch, file, indent=1, sort_keys=True)
    if arguments.tcl:
        with open(arguments.tcl, "w") as file:
            file.write("# Generated by scripts/eco_cones.py from the two netlists named in it\n")
            file.write(f"set patch {tcl_value(patch)}\n")
    reused = sum(1 for source in sources.values() if source["kind"] == "instance")
    print(f"eco_cones: {len(cells)} gates to add, {reused} nets taken from the layout, "
          f"{len(rewired)} register pins rewired, {len(added)} registers added", flush=True)
    for entry in rewired:
        print(f"eco_cones: rewire {entry['register']}/{entry['pin']}")
    for name in added:
        print(f"eco_cones: add {name} ({registers[name]['cell']})")


if __name__ == "__main__":
    sys.exit(main())
