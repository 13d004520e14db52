#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
CELL_PREFIX = "sky130_fd_sc_hd__"

# Exit codes: a fault found in the design, or a check that could not run
FAULT = 1
BROKEN = 2

BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
           "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
           "clkdlybuf4s50", "probe_p", "probec_p"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv"}
CLOCK_GATES = {"dlclkp", "sdlclkp"}
SCAN_FLOP = re.compile(r"se?df")
PLAIN_FLOP = re.compile(r"(df|edf)[a-z]*$")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan-shift: {message}", flush=True)


# Netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.connections = {}
        self.base = None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text, source):
    tokens = []
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            fragment = text[position:position + 30].splitlines()[0]
            raise CheckError(f"{source}:{line}: cannot read '{fragment}'")
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "attribute"):
            line += value.count("\n")
        else:
            if kind == "escaped":
                value = value[1:]
                kind = "name" if SIMPLE_NAME.match(value) else "escaped"
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower().replace("?", "z")
    width = int(size) if size else 32
    bits = []
    if base in "bho":
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz":
                bits += [digit] * per_digit
            else:
                bits += list(format(int(digit, {"b": 2, "o": 8, "h": 16}[base]), f"0{per_digit}b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.index = 0

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.source}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def name(self):
        kind, value, _ = self.peek()
        if kind == "name":
            self.index += 1
            return value
        if kind == "escaped":
            self.index += 1
            return "\\" + value
        self.error(f"expected a name, found '{value}'")

    def number(self):
        kind, value, _ = self.peek()
        if kind != "number" or "'" in value:
            self.error(f"expected an index, found '{value}'")
        self.index += 1
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def name_list(self, end):
        names = [self.name()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.name())
        self.take(end)
        return names

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return ("concat", inner * count)
            return ("concat", self.expression_list("}"))
        if kind == "number":
            self.index += 1
            return ("constant", value)
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return ("slice", name, msb, lsb)
            self.take("]")
            return ("bit", name, msb)
        return ("name", name)

    def expression_list(self, end):
        items = [self.expression()]
        while self.peek()[1] == ",":
            self.take(",")
            items.append(self.expression())
        self.take(end)
        return items

    def instance(self, line):
        cell = self.name()
        if self.peek()[1] == "#":
            self.error(f"parameters on an instance of {cell} are not supported")
        instance = Instance(cell, self.name(), line)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"instance {instance.name} connects by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            instance.connections[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "#":
            self.error("parameterized modules are not supported")
        if self.peek()[1] == "(":
            self.take("(")
            if self.peek()[1] in DIRECTIONS:
                self.error("ANSI port lists are not supported")
            if self.peek()[1] == ")":
                self.take(")")
            else:
                module.ports = self.name_list(")")
        self.take(";")

        while True:
            kind, word, line = self.peek()
            if kind == "name" and word == "endmodule":
                self.take()
                return module
            if kind == "name" and word in DIRECTIONS:
                self.take()
                if self.peek()[1] == "wire":
                    self.take()
                span = self.optional_range()
                for name in self.name_list(";"):
                    module.directions[name] = word
                    if span:
                        module.ranges[name] = span
            elif kind == "name" and word in ("wire", "tri", "supply0", "supply1"):
                self.take()
                span = self.optional_range()
                for name in self.name_list(";"):
                    if span:
                        module.ranges[name] = span
                    if word.startswith("supply"):
                        module.assigns.append((("name", name), ("constant", "1'b" + word[-1]), line))
            elif kind == "name" and word == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source, line))
            elif kind in ("name", "escaped"):
                module.instances.append(self.instance(line))
            else:
                self.error(f"cannot read a statement that starts with '{word}'")

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error(f"expected 'module', found '{self.peek()[1]}'")
            module = self.module()
            modules[module.name] = module
        return modules


# Cell pin directions from the kit's and the macros' Verilog models

MODEL_MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*"
                        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$")


def read_models(paths):
    cells = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                line = line.split("//")[0]
                start = MODEL_MODULE.match(line)
                if start:
                    current = cells.setdefault(start.group(1), {})
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                port = MODEL_PORT.match(line)
                if current is not None and port:
                    direction, msb, lsb, names = port.groups()
                    span = (int(msb), int(lsb)) if msb is not None else None
                    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                        current[name] = (direction, span)
    return cells


# Connectivity

class Design:
    def __init__(self, module, models):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        self.alias = {}
        self.inputs = {}

        for target, source, line in module.assigns:
            targets = self.bits(target)
            sources = self.bits(source)
            if len(targets) != len(sources):
                raise CheckError(f"line {line}: assign of {len(sources)} bits to {len(targets)}")
            for left, right in zip(targets, sources):
                self.join(left, right)

        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise CheckError(f"port {port} has no direction")
            for bit in self.bits(("name", port)):
                net = self.net(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

        missing = set()
        for instance in module.instances:
            pins = models.get(instance.cell)
            if pins is None:
                missing.add(instance.cell)
                continue
            if instance.cell.startswith(CELL_PREFIX):
                instance.base = re.sub(r"_\d+$", "", instance.cell[len(CELL_PREFIX):])
            outputs = {}
            inputs = {}
            for pin, expression in instance.connections.items():
                if pin not in pins:
                    raise CheckError(f"line {instance.line}: {instance.cell} has no pin {pin}")
                if expression is None:
                    continue
                direction, span = pins[pin]
                bits = self.bits(expression)
                names = [f"{pin}[{index}]" for index in bit_range(*span)] if span else [pin]
                if len(bits) != len(names):
                    raise CheckError(f"line {instance.line}: pin {pin} of {instance.name} takes "
                                     f"{len(names)} bits, given {len(bits)}")
                for name, bit in zip(names, bits):
                    net = self.net(bit)
                    if direction == "output":
                        self.set_driver(net, (instance, name))
                        outputs[name] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
                        inputs[name] = net
            self.outputs[instance] = outputs
            self.inputs[instance] = inputs
        if missing:
            raise CheckError("no model for " + ", ".join(sorted(missing)))

    def bits(self, expression):
        kind = expression[0]
        if kind == "constant":
            return constant_bits(expression[1])
        if kind == "concat":
            result = []
            for item in expression[1]:
                result += self.bits(item)
            return result
        if kind == "bit":
            return [f"{expression[1]}[{expression[2]}]"]
        if kind == "slice":
            return [f"{expression[1]}[{index}]" for index in bit_range(expression[2], expression[3])]
        name = expression[1]
        if name in self.module.ranges:
            return [f"{name}[{index}]" for index in bit_range(*self.module.ranges[name])]
        return [name]

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left = self.net(left)
        right = self.net(right)
        if left != right:
            self.alias[left] = right

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"{driver[1]} of {getattr(driver[0], 'name', 'port')} drives a constant")
        if net in self.driver:
            first = self.driver[net]
            raise CheckError(f"net {net} has two drivers: {describe(first)} and {describe(driver)}")
        self.driver[net] = driver


def describe(endpoint):
    owner, pin = endpoint
    if owner == "port":
        return f"port {pin}"
    return f"{owner.name}/{pin}"


def display(name):
    return name[1:] if name.startswith("\\") else name


def is_scan_flop(instance):
    return instance.base is not None and bool(SCAN_FLOP.match(instance.base))


# Trace a clock or enable pin back to its port through buffers, inverters and clock gates
def trace_source(design, net):
    inverted = False
    for _ in range(200):
        if net.startswith("1'b"):
            return f"constant {net[3:]}", inverted, None
        driver = design.driver.get(net)
        if driver is None:
            return None, inverted, f"net {display(net)} has no driver"
        owner, pin = driver
        if owner == "port":
            return pin, inverted, None
        base = owner.base
        inputs = design.inputs[owner]
        if base in BUFFERS and "A" in inputs:
            net = inputs["A"]
        elif base in INVERTERS and "A" in inputs:
            net = inputs["A"]
            inverted = not inverted
        elif base in CLOCK_GATES and "CLK" in inputs:
            net = inputs["CLK"]
        else:
            return None, inverted, f"driven by {owner.cell} {display(owner.name)}"
    return None, inverted, "no port within 200 cells"


# Follow a net through buffers and inverters to the scan inputs and ports it reaches
def scan_loads(design, net, inverted):
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in design.loads.get(net, []):
            if owner == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
            elif pin == "SCD" and is_scan_flop(owner):
                found.append(("flop", owner, inverted))
            elif owner.base in BUFFERS and pin == "A" and "X" in design.outputs[owner]:
                pending.append((design.outputs[owner]["X"], inverted))
            elif owner.base in INVERTERS and pin == "A" and "Y" in design.outputs[owner]:
                pending.append((design.outputs[owner]["Y"], not inverted))
    return found


# Count the asynchronous set and reset pins that a net reaches through buffers and inverters
def reset_pins(design, net):
    count = 0
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in design.loads.get(net, []):
            if owner == "port":
                continue
            if pin in ("RESET_B", "SET_B"):
                count += 1
            elif owner.base in BUFFERS and pin == "A" and "X" in design.outputs[owner]:
                pending.append(design.outputs[owner]["X"])
            elif owner.base in INVERTERS and pin == "A" and "Y" in design.outputs[owner]:
                pending.append(design.outputs[owner]["Y"])
    return count


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.edges = []
        self.domains = []
        self.inverted = False
        self.end = None
        self.problems = []
        self.traced = False


def trace_chain(design, index, scan_in_net, on_chain):
    chain = Chain(index)
    loads = scan_loads(design, scan_in_net, False)
    while True:
        if not loads:
            where = f"after {display(chain.flops[-1].name)}" if chain.flops else "at scan_in"
            chain.problems.append(f"broken {where} (position {len(chain.flops)}): "
                                  f"no scan input or scan_out is reached")
            return chain
        if len(loads) > 1:
            names = ", ".join(describe((item[1], "SCD")) if item[0] == "flop" else f"port {item[1]}"
                              for item in loads[:4])
            where = display(chain.flops[-1].name) if chain.flops else "scan_in"
            chain.problems.append(f"forks after {where}: {names}")
            return chain
        kind, target, inverted = loads[0]
        if kind == "port":
            chain.end = target
            chain.inverted = inverted
            chain.traced = True
            return chain
        if target in on_chain:
            chain.problems.append(f"{display(target.name)} is reached again (chain {on_chain[target]})")
            return chain
        on_chain[target] = index
        chain.flops.append(target)

        # Clock domain and active edge
        inputs = design.inputs[target]
        clock_pin = "CLK_N" if "CLK_N" in inputs else "CLK"
        port, clock_inverted, problem = trace_source(design, inputs.get(clock_pin, "1'bz"))
        if port is None:
            chain.problems.append(f"clock of {display(target.name)} not traced: {problem}")
        elif design.module.directions.get(port.split("[")[0]) != "input":
            chain.problems.append(f"clock of {display(target.name)} comes from {port}")
            port = None
        falling = (clock_pin == "CLK_N") != clock_inverted
        chain.domains.append(port)
        chain.edges.append("falling" if falling else "rising")

        # Shift enable
        port, enable_inverted, problem = trace_source(design, inputs.get("SCE", "1'bz"))
        if port != "scan_en" or enable_inverted:
            source = problem if port is None else ("inverted " if enable_inverted else "") + port
            chain.problems.append(f"SCE of {display(target.name)} is not scan_en: {source}")

        outputs = design.outputs[target]
        loads = []
        if "Q" in outputs:
            loads += scan_loads(design, outputs["Q"], inverted)
        if "Q_N" in outputs:
            loads += scan_loads(design, outputs["Q_N"], not inverted)


def reset_problems(design, chain):
    # A chain flop that drives resets directly pulses them with the shifted data
    drivers = []
    for flop in chain.flops:
        count = sum(reset_pins(design, net) for pin, net in design.outputs[flop].items() if pin in ("Q", "Q_N"))
        if count:
            drivers.append((flop, count))
    if not drivers:
        return []
    total = sum(count for _, count in drivers)
    return [f"{len(drivers)} flops drive {total} asynchronous set or reset pins, so shift pulses them "
            f"(such as {display(drivers[0][0].name)}, {drivers[0][1]} pins)"]


def order_problems(chain):
    # Falling-edge flops must lead, or the flop after a rising one takes its new value in the same cycle
    problems = []
    for position in range(1, len(chain.edges)):
        if chain.edges[position] == "falling" and chain.edges[position - 1] == "rising":
            problems.append(f"falling-edge {display(chain.flops[position].name)} at position {position} "
                            f"follows rising-edge {display(chain.flops[position - 1].name)}")
    domains = sorted(set(domain for domain in chain.domains if domain))
    if len(domains) > 1:
        problems.append("crosses clock domains " + ", ".join(domains))
    return problems


# Harness files

def write_harness(build, design, chains, clock_ports, pattern_length, seed):
    module = design.module
    ports = []
    clocks = set(clock_ports) | set(domain for chain in chains for domain in chain.domains if domain)
    for port in module.ports:
        direction = module.directions[port]
        width = len(design.bits(("name", port)))
        if port in ("scan_in", "scan_out"):
            ports.append(f".{port}({port})")
        elif direction != "input":
            ports.append(f".{port}()")
        elif port in clocks:
            ports.append(f".{port}(scan_clock)")
        elif port in ("scan_en", "test_mode") or re.search(r"(rst|reset)_n$", port):
            ports.append(f".{port}({width}'b{'1' * width})")
        else:
            ports.append(f".{port}({width}'b0)")
    (build / "scan_shift_ports.svh").write_text("    " + ",\n    ".join(ports) + "\n")

    count = len(chains)
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverted = ", ".join("1" if chain.inverted else "0" for chain in chains)
    falling_head = ", ".join("1" if chain.edges[0] == "falling" else "0" for chain in chains)
    (build / "scan_shift_chains.svh").write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        f"localparam bit FALLING_HEAD [CHAINS] = '{{{falling_head}}};\n"
        f"localparam int PATTERN_LENGTH = {pattern_length};\n"
        f"localparam int SEED = {seed};\n")


def simulate(build, netlist, top, models, seed, timeout):
    file_list = build / "scan_shift.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+define+DUT_TOP={top}", f"+incdir+{build}",
             f"-v {CELL_DIR / 'primitives.v'}", f"-v {CELL_DIR / 'sky130_fd_sc_hd.v'}"]
    lines += [str(model) for model in models]
    lines += [str(netlist), str(ROOT / "tests/scan_shift/scan_shift_tb.sv")]
    file_list.write_text("\n".join(lines) + "\n")

    log = build / "simulator.log"
    command = [str(ROOT / "tools/simulate.sh"), "scan_shift_tb", str(file_list), str(log)]
    say(f"simulating, simulator messages in {log}")
    environment = dict(os.environ, SIM_SEED=str(seed))
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, text=True, env=environment,
                               start_new_session=True)

    # Stop a simulation that runs past its time limit, even one that prints nothing
    watchdog = threading.Timer(timeout, os.killpg, (process.pid, signal.SIGKILL))
    watchdog.start()
    results = {}
    verdict = None
    unparsed = []
    try:
        for line in process.stdout:
            line = line.rstrip("\n")
            match = re.match(r"scan_shift: (.*)$", line)
            if not match:
                unparsed.append(line)
                print(f"  ? {line}", flush=True)
                continue
            print(f"  {line}", flush=True)
            text = match.group(1)
            chain = re.match(r"chain (\d+) (ok|FAIL)\b(.*)$", text)
            if chain:
                results[int(chain.group(1))] = (chain.group(2), chain.group(3).strip())
            result = re.match(r"RESULT (PASS|FAIL)", text)
            if result:
                verdict = result.group(1)
        status = process.wait()
    finally:
        watchdog.cancel()
    if time.time() - start >= timeout:
        raise CheckError(f"simulation stopped after its limit of {timeout} s")
    elapsed = time.time() - start
    if unparsed:
        raise CheckError(f"{len(unparsed)} unparsed lines from the simulation, first: {unparsed[0]!r}")
    if verdict is None:
        raise CheckError(f"simulation ended (exit {status}) without a result, see {log}")
    if verdict == "PASS" and status != 0:
        raise CheckError(f"simulation passed but exited with {status}, see {log}")
    return results, verdict, elapsed


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("netlist", help="flat Verilog netlist after scan stitching")
    parser.add_argument("--top", help="top module (default: the netlist's only module)")
    parser.add_argument("--model", action="append", default=None,
                        help="Verilog model of a macro (default: the SRAM model of tb/models)")
    parser.add_argument("--build", default="build/checks/scan_shift", help="work folder")
    parser.add_argument("--clocks", nargs="+", default=["dsp_clk", "cnv_clk", "hclk"],
                        help="clock ports that the scan clock drives, besides those the chains use")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=16, help="pattern bits beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in seconds")
    parser.add_argument("--no-simulation", action="store_true", help="trace only")
    arguments = parser.parse_args()

    models = arguments.model or [str(ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v")]
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    failures = []

    # Read the netlist and the cell models
    started = time.time()
    for path in [arguments.netlist, CELL_DIR / "sky130_fd_sc_hd__blackbox.v", CELL_DIR / "primitives.v",
                 CELL_DIR / "sky130_fd_sc_hd.v", ROOT / "tests/scan_shift/scan_shift_tb.sv", *models]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    say(f"reading {arguments.netlist}")
    with open(arguments.netlist) as handle:
        modules = Parser(tokenize(handle.read(), arguments.netlist), arguments.netlist).modules()
    if arguments.top:
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in the netlist")
        top = arguments.top
    elif len(modules) == 1:
        top = next(iter(modules))
    else:
        raise CheckError("the netlist holds several modules: give --top")
    if len(modules) > 1:
        used = {instance.cell for instance in modules[top].instances}
        nested = sorted(used & set(modules))
        if nested:
            raise CheckError(f"the netlist is hierarchical ({', '.join(nested[:3])}): flatten it first")
    cell_models = read_models([CELL_DIR / "sky130_fd_sc_hd__blackbox.v", *models])
    design = Design(modules[top], cell_models)
    module = design.module
    say(f"top {top}: {len(module.instances)} instances, {len(design.driver)} driven nets, "
        f"read in {time.time() - started:.1f} s")

    # Trace every chain from its scan input
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise CheckError("the top has no scan_in or scan_out port")
    chains = []
    on_chain = {}
    for scan_in in sorted(design.bits(("name", "scan_in")), key=bit_index):
        index = bit_index(scan_in)
        chain = trace_chain(design, index, design.net(scan_in), on_chain)
        expected_end = scan_in.replace("scan_in", "scan_out")
        if chain.traced and chain.end != expected_end:
            chain.problems.append(f"ends at {chain.end}, not {expected_end}")
        if chain.traced and not chain.flops:
            chain.problems.append("is empty")
        chain.problems += order_problems(chain)
        chain.problems += reset_problems(design, chain)
        chains.append(chain)
        domain = ", ".join(sorted(set(domain or "?" for domain in chain.domains))) or "-"
        falling = chain.edges.count("falling")
        state = "traced" if chain.traced else "NOT TRACED"
        say(f"chain {index}: {state}, {len(chain.flops)} flops, domain {domain}"
            f"{f', {falling} on the falling edge' if falling else ''}"
            f"{', inverting' if chain.inverted else ''}")
        for problem in chain.problems:
            say(f"chain {index}: {problem}")
            failures.append(f"chain {index} {problem}")

    # Count scan flops on no chain
    scan_flops = [instance for instance in module.instances if is_scan_flop(instance)]
    plain_flops = [instance for instance in module.instances
                   if instance.base and PLAIN_FLOP.match(instance.base)]
    unchained = [instance for instance in scan_flops if instance not in on_chain]
    if unchained:
        names = ", ".join(display(instance.name) for instance in unchained[:3])
        say(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, such as {names}")
        failures.append(f"{len(unchained)} scan flops on no chain")
    if plain_flops:
        say(f"note: {len(plain_flops)} flops without a scan input, such as {display(plain_flops[0].name)}")

    # Chain table
    print()
    print(f"{'chain':>5}  {'domain':<10} {'flops':>6}  {'falling':>7}  {'inverting':<9}  head ... tail")
    for chain in chains:
        domain = ", ".join(sorted(set(domain or "?" for domain in chain.domains))) or "-"
        ends = (f"{display(chain.flops[0].name)} ... {display(chain.flops[-1].name)}"
                if chain.flops else "-")
        print(f"{chain.index:>5}  {domain:<10} {len(chain.flops):>6}  {chain.edges.count('falling'):>7}  "
              f"{'yes' if chain.inverted else 'no':<9}  {ends}")
    print()

    # Shift a pattern through every chain
    traced = [chain for chain in chains if chain.traced and chain.flops]
    if arguments.no_simulation:
        say("simulation left out (--no-simulation)")
    elif len(traced) != len(chains):
        say("simulation left out: not every chain could be traced")
    else:
        longest = max(len(chain.flops) for chain in chains)
        pattern_length = longest + arguments.extra
        say(f"pattern of {pattern_length} bits a chain, {pattern_length + longest + 1} shift cycles at 25 MHz")
        write_harness(build, design, chains, arguments.clocks, pattern_length, arguments.seed)
        results, verdict, elapsed = simulate(build, Path(arguments.netlist).resolve(), top, models,
                                             arguments.seed, arguments.timeout)
        say(f"simulation took {elapsed:.1f} s")
        for chain in chains:
            state, detail = results.get(chain.index, ("missing", "no result"))
            if state != "ok":
                failures.append(f"chain {chain.index} shift {detail}")
        if verdict == "FAIL" and not any("shift" in failure for failure in failures):
            failures.append("the simulation failed")

    say(f"total time {time.time() - started:.1f} s")
    if failures:
        print(f"SCAN-SHIFT FAIL: {len(failures)} problems, first: {failures[0]}")
        return FAULT
    print(f"SCAN-SHIFT PASS: {len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops, "
          f"every bit shifted through unchanged")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"SCAN-SHIFT FAIL: cannot check: {error}")
        sys.exit(BROKEN)
