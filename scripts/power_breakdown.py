#!/usr/bin/env python3
# Power breakdown of a sign-off power run

import argparse
import csv
import json
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
LIMITS = Path(__file__).resolve().parent.parent / "signoff/kenora_ec.limits.toml"

CLOCK_PORTS = ["dsp_clk", "cnv_clk", "hclk"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
POWER_KINDS = ["internal", "switching", "leakage"]

# Units in table order, each with the name prefixes that belong to it
UNITS = [
    ("ahb_regs", ["u_ahb_regs."]),
    ("dsp_regs", ["u_dsp_regs."]),
    ("cnv_link", ["u_cnv_link."]),
    ("tx_interp", ["u_tx_interp."]),
    ("ce_unit SRAMs", []),
    ("ce_unit", ["u_ce_unit."]),
    ("ec_core lanes", ["u_ec_core.g_lane["]),
    ("ec_core history SRAM", []),
    ("ec_core history", ["u_ec_core.u_history."]),
    ("ec_core rest", ["u_ec_core."]),
    ("reset logic", ["u_dsp_reset_sync.", "u_cnv_reset_sync.", "u_hclk_reset_sync.", "u_dsp_reset_tree."]),
    ("clock tree", []),
    ("taps, fill and antenna diodes", []),
    ("not attributed", []),
    ("SRAM macro_mw", []),
]
SRAM_UNIT_OWNER = {"ce_unit SRAMs": "ce_unit", "ec_core history SRAM": "ec_core history"}

# Units of the output ports, for logic that drives a port
PORT_UNITS = [
    (r"ahb_", "ahb_regs"),
    (r"tx_ready$", "ce_unit"),
    (r"rx_", "ec_core rest"),
    (r"(dac_|dsp_stop_ack$|cnv_stop_ack$)", "cnv_link"),
]

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:]|\S")


class BreakdownError(Exception):
    pass


def say(message):
    print(f"power-breakdown: {message}", file=sys.stderr, flush=True)


# Liberty and netlist readers

def read_liberty(paths):
    """Output pins, sequential flag and memory flag of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        if not starts:
            raise BreakdownError(f"no cell in {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs = set()
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                window = body[pin.end():pin.end() + 4000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', window)
                if direction and direction.group(1) in ("output", "inout"):
                    outputs.add(pin.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                window = body[bus.end():bus.end() + 4000]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', window)
                if direction and direction.group(1) in ("output", "inout"):
                    outputs.add(bus.group(1))
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell', body))
            memory = bool(re.search(r'\bmemory\s*\(', body)) or "sram" in name
            cells[name] = {"outputs": outputs, "sequential": sequential, "memory": memory}
    return cells


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    """Ports, and for each instance its cell and its pins with their nets."""
    say(f"reading {path}")
    text = re.sub(r"(?m)^\s*//.*$", "", Path(path).read_text())
    tokens = TOKEN.findall(text)
    position = 0
    ports = {}
    instances = {}
    module_seen = False

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            module_seen = True
            statement()
        elif word == "endmodule":
            break
        elif word in ("input", "output", "inout"):
            body = statement()
            names = [plain(token) for token in body[1:] if token not in ",[]:" and not token.isdigit()]
            for name in names:
                ports[name] = word
        elif word in ("wire", "supply0", "supply1"):
            statement()
        elif word == "assign":
            raise BreakdownError(f"{path}: assign statements are not read ({' '.join(statement()[:6])} ...)")
        else:
            body = statement()
            if len(body) < 3 or body[2] != "(" or body[-1] != ")":
                raise BreakdownError(f"{path}: statement not understood: {' '.join(body[:8])}")
            cell, name = body[0], plain(body[1])
            pins = {}
            index = 3
            while index < len(body) - 1:
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise BreakdownError(f"{path}: pin list of {name} not understood near {' '.join(body[index:index + 5])}")
                pin = body[index + 1]
                depth = 0
                index += 2
                nets = []
                while True:
                    token = body[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in "{}," and not re.fullmatch(r"\d+|\d+'\w+", token):
                        if body[index + 1] == "[":
                            if not (body[index + 2].isdigit() and body[index + 3] == "]"):
                                raise BreakdownError(f"{path}: bit select of {name}.{pin} not understood")
                            token += f"[{body[index + 2]}]"
                            index += 3
                        nets.append(plain(token))
                    index += 1
                index += 1
                pins[pin] = nets
            instances[name] = (cell, pins)
    if not module_seen or not instances:
        raise BreakdownError(f"{path}: no module with instances")
    say(f"{len(instances)} instances and {len(ports)} ports")
    return ports, instances


def read_instances(path):
    rows = {}
    with open(path) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise BreakdownError(f"{path}: header {header} is not {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise BreakdownError(f"{path}: line {number} has {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise BreakdownError(f"{path}: line {number} has a value that is not a number")
            rows[row[0]] = (row[1], values)
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


# Classification

def unit_of_name(name, cell, cells):
    if cells.get(cell, {}).get("memory"):
        if name.startswith("u_ce_unit."):
            return "ce_unit SRAMs"
        if name.startswith("u_ec_core.u_history."):
            return "ec_core history SRAM"
    for unit, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return None


def unit_of_port(port):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, port):
            return unit
    return None


class Design:
    def __init__(self, netlist, liberty_cells):
        self.ports, self.instances = netlist
        self.cells = dict(liberty_cells)
        for cell, _ in self.instances.values():
            if cell not in self.cells and PHYSICAL.search(cell):
                self.cells[cell] = {"outputs": set(), "sequential": False, "memory": False}
        missing = sorted({cell for cell, _ in self.instances.values() if cell not in self.cells and not PHYSICAL.search(cell)})
        if missing:
            raise BreakdownError(f"no Liberty for {', '.join(missing[:5])}")
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            outputs = self.cells[cell]["outputs"]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
        self.clock_nets = self.find_clock_network()

    def outputs_of(self, name):
        cell, pins = self.instances[name]
        return [net for pin in self.cells[cell]["outputs"] for net in pins.get(pin, [])]

    def find_clock_network(self):
        """Nets reached from the clock ports through combinational cells and clock gates."""
        nets = set(CLOCK_PORTS)
        queue = deque(CLOCK_PORTS)
        while queue:
            net = queue.popleft()
            for name, pin in self.sinks.get(net, []):
                cell = self.instances[name][0]
                info = self.cells[cell]
                if info["memory"]:
                    continue
                if info["sequential"] and not (re.search(r"dlclkp", cell) and pin == "CLK"):
                    continue
                for output in self.outputs_of(name):
                    if output not in nets:
                        nets.add(output)
                        queue.append(output)
        return nets

    def group_of(self, name):
        cell = self.instances[name][0]
        info = self.cells[cell]
        if info["memory"]:
            return "macro"
        if any(net in self.clock_nets for net in self.outputs_of(name)):
            return "clock"
        if info["sequential"]:
            return "sequential"
        return "combinational"

    def is_physical(self, name):
        return bool(PHYSICAL.search(self.instances[name][0]))

    def attribute(self):
        """Unit of every instance, and how it was found: by name, clock tree, physical or fanout."""
        units = {}
        how = {}
        for name, (cell, _) in self.instances.items():
            if self.is_physical(name):
                units[name], how[name] = "taps, fill and antenna diodes", "physical"
            elif self.group_of(name) == "clock" and not self.cells[cell]["sequential"]:
                units[name], how[name] = "clock tree", "clock tree"
            else:
                unit = unit_of_name(name, cell, self.cells)
                if unit:
                    units[name], how[name] = unit, "name"

        # Follow each unattributed cell's fanout through unattributed cells to named cells and ports
        started = time.time()
        fixed = set(units)
        for name in self.instances:
            if name in fixed:
                continue
            votes = Counter()
            seen = {name}
            queue = deque([name])
            while queue:
                current = queue.popleft()
                for net in self.outputs_of(current):
                    if self.ports.get(net.split("[")[0]) == "output" and unit_of_port(net):
                        votes[unit_of_port(net)] += 1
                    for sink, _ in self.sinks.get(net, []):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        if sink in fixed:
                            if how[sink] != "physical":
                                votes[SRAM_UNIT_OWNER.get(units[sink], units[sink])] += 1
                        else:
                            queue.append(sink)
            if votes:
                order = [unit for unit, _ in UNITS]
                best = max(votes.items(), key=lambda item: (item[1], -order.index(item[0])))[0]
                units[name], how[name] = best, "fanout"
            else:
                units[name], how[name] = "not attributed", "none"
        say(f"fanout followed in {time.time() - started:.1f} s")
        return units, how


# Breakdown of one run

def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def breakdown(run, netlist_path, liberty_cells):
    run = Path(run)
    report_path = run / "report.json"
    try:
        figures = json.load(open(report_path))["figures"]
        power_mw = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"no power_mw in {report_path}: {error}")
    say(f"reading {run / 'power/instances.tsv'}")
    rows = read_instances(run / "power/instances.tsv")
    design = Design(read_netlist(netlist_path), liberty_cells)

    # Fillers are left out of the flow's netlist
    fillers = {name for name, (cell, _) in rows.items() if name not in design.instances and PHYSICAL.search(cell)}
    absent = [name for name in rows if name not in design.instances and name not in fillers]
    if absent:
        raise BreakdownError(f"{len(absent)} instances of the power report are not in {netlist_path} "
                             f"(first {absent[0]}): the netlist is not that of the run")

    limits = tomllib.load(open(LIMITS, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    counted_macros = Counter(cell for cell, _ in rows.values() if cell in macro_mw)
    macro_extra = sum(macro_mw[cell] * count for cell, count in counted_macros.items())

    units, how = design.attribute()
    groups = defaultdict(lambda: [0.0] * 4)
    unit_power = defaultdict(lambda: [0.0] * 4)
    unit_cells = Counter()
    fanout_cells = 0
    fanout_mw = 0.0
    registers = defaultdict(lambda: [0, 0.0])
    for name, (cell, values) in rows.items():
        milliwatts = [value * 1e3 for value in values]
        if name in fillers:
            group, unit = "combinational", "taps, fill and antenna diodes"
            how[name] = "physical"
        else:
            group, unit = design.group_of(name), units[name]
        for index in range(4):
            groups[group][index] += milliwatts[index]
            unit_power[unit][index] += milliwatts[index]
        unit_cells[unit] += 1
        if how[name] == "fanout":
            fanout_cells += 1
            fanout_mw += milliwatts[3]
        if how[name] == "name" and design.cells[cell]["sequential"]:
            entry = registers[register_group(name)]
            entry[0] += 1
            entry[1] += milliwatts[3]
    groups["macro_mw"] = [0.0, 0.0, 0.0, macro_extra]
    unit_power["SRAM macro_mw"] = [0.0, 0.0, 0.0, macro_extra]
    unit_cells["SRAM macro_mw"] = sum(counted_macros.values())

    total = sum(values[3] for values in unit_power.values())
    if abs(total - power_mw) > 0.01:
        raise BreakdownError(f"the rows add up to {total:.3f} mW, not the report's {power_mw:.3f} mW")

    # Compare the groups with the report's own
    differences = []
    for group in GROUPS:
        mine = groups[group][3] + (macro_extra if group == "macro" else 0.0)
        theirs = figures.get(f"{group}_power_mw")
        if theirs is None:
            raise BreakdownError(f"no {group}_power_mw in {report_path}")
        differences.append((group, mine, float(theirs)))
    return {
        "run": str(run), "netlist": str(netlist_path), "power_mw": power_mw, "figures": figures,
        "groups": groups, "units": unit_power, "unit_cells": unit_cells, "registers": registers,
        "fanout_cells": fanout_cells, "fanout_mw": fanout_mw, "macro_extra": macro_extra,
        "macro_count": sum(counted_macros.values()), "differences": differences,
        "attributed": Counter(how.values()),
    }


# Tables

def group_table(result):
    header = ["group", "internal mW", "switching mW", "leakage mW", "total mW"]
    rows = []
    for group in GROUPS + ["macro_mw"]:
        values = result["groups"][group]
        label = f"SRAM macro_mw ({result['macro_count']} x {result['macro_extra'] / max(result['macro_count'], 1):g} mW)" \
            if group == "macro_mw" else group
        rows.append([label] + [f"{value:.3f}" for value in values])
    totals = [sum(result["groups"][group][index] for group in GROUPS + ["macro_mw"]) for index in range(4)]
    rows.append(["total"] + [f"{value:.3f}" for value in totals])
    return header, rows


def unit_table(result):
    header = ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"]
    rows = []
    for unit, _ in UNITS:
        values = result["units"].get(unit, [0.0] * 4)
        rows.append([unit, str(result["unit_cells"].get(unit, 0))] + [f"{value:.3f}" for value in values]
                    + [f"{100 * values[3] / result['power_mw']:.1f}%"])
    rows.append(["total", str(sum(result["unit_cells"].values()))]
                + [f"{sum(values[index] for values in result['units'].values()):.3f}" for index in range(4)]
                + ["100.0%"])
    return header, rows


def register_table(result, count):
    header = ["register group", "flops", "total mW", "uW a flop"]
    ranked = sorted(result["registers"].items(), key=lambda item: -item[1][1])[:count]
    rows = [[name, str(flops), f"{milliwatts:.3f}", f"{1000 * milliwatts / flops:.2f}"]
            for name, (flops, milliwatts) in ranked]
    return header, rows


def change(old, new):
    difference = new - old
    percent = f"{100 * difference / old:+.1f}%" if abs(old) >= 0.0005 else "-"
    return [f"{old:.3f}", f"{new:.3f}", f"{difference:+.3f}", percent]


def compare_tables(old, new, count):
    header = ["group", "old mW", "new mW", "change mW", "change"]
    group_rows = []
    for group in GROUPS + ["macro_mw"]:
        group_rows.append([group] + change(old["groups"][group][3], new["groups"][group][3]))
    for index, kind in enumerate(POWER_KINDS):
        group_rows.append([kind] + change(sum(values[index] for values in old["groups"].values()),
                                          sum(values[index] for values in new["groups"].values())))
    group_rows.append(["total"] + change(old["power_mw"], new["power_mw"]))

    unit_header = ["unit", "old cells", "new cells", "old mW", "new mW", "change mW", "change"]
    unit_rows = []
    for unit, _ in UNITS:
        unit_rows.append([unit, str(old["unit_cells"].get(unit, 0)), str(new["unit_cells"].get(unit, 0))]
                         + change(old["units"].get(unit, [0.0] * 4)[3], new["units"].get(unit, [0.0] * 4)[3]))
    unit_rows.append(["total", str(sum(old["unit_cells"].values())), str(sum(new["unit_cells"].values()))]
                     + change(old["power_mw"], new["power_mw"]))

    register_header = ["register group", "old flops", "new flops", "old mW", "new mW", "change mW", "new uW a flop"]
    names = sorted(set(old["registers"]) | set(new["registers"]),
                   key=lambda name: -max(old["registers"].get(name, [0, 0.0])[1], new["registers"].get(name, [0, 0.0])[1]))
    register_rows = []
    for name in names[:count]:
        old_flops, old_mw = old["registers"].get(name, [0, 0.0])
        new_flops, new_mw = new["registers"].get(name, [0, 0.0])
        per_flop = f"{1000 * new_mw / new_flops:.2f}" if new_flops else "-"
        register_rows.append([name, str(old_flops), str(new_flops), f"{old_mw:.3f}", f"{new_mw:.3f}",
                              f"{new_mw - old_mw:+.3f}", per_flop])
    return [("Power by group", header, group_rows), ("Power by unit", unit_header, unit_rows),
            (f"Register groups, the {count} largest of either run", register_header, register_rows)]


def text_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def notes(result):
    attributed = result["attributed"]
    lines = [
        f"Run {result['run']}, netlist {result['netlist']}, power_mw {result['power_mw']:.3f}.",
        f"Cells attributed by name: {attributed['name']}. Clock tree buffers and inverters: "
        f"{attributed['clock tree']}. Taps, fill and diodes: {attributed['physical']}.",
        f"Unnamed cells attributed by their fanout: {result['fanout_cells']} with {result['fanout_mw']:.3f} mW. "
        f"Cells that reach no named register or port: {attributed['none']}.",
    ]
    for group, mine, theirs in result["differences"]:
        if abs(mine - theirs) > 0.05:
            lines.append(f"The {group} group adds up to {mine:.3f} mW, and the report gives {theirs:.3f} mW.")
    if all(abs(mine - theirs) <= 0.05 for _, mine, theirs in result["differences"]):
        lines.append("Every group agrees with the report's figure within 0.05 mW.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power run by group, by unit and by register group.")
    parser.add_argument("run", help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", help="final netlist of the run's layout (default: the run's layout/final.v)")
    parser.add_argument("--compare", metavar="OLD_RUN", help="an older run to set beside this one")
    parser.add_argument("--compare-netlist", help="final netlist of the older run's layout")
    parser.add_argument("--liberty", nargs="+", default=[str(CELL_LIB), str(SRAM_LIB)],
                        help="Liberty files that give the pin directions")
    parser.add_argument("--top", type=int, default=40, help="register groups to list (default 40)")
    parser.add_argument("--rst", metavar="FILE", help="write the tables as reStructuredText too")
    args = parser.parse_args()

    try:
        liberty_cells = read_liberty(args.liberty)
        new = breakdown(args.run, args.netlist or Path(args.run) / "layout/final.v", liberty_cells)
        old = None
        if args.compare:
            old = breakdown(args.compare, args.compare_netlist or Path(args.compare) / "layout/final.v", liberty_cells)
    except (BreakdownError, OSError) as error:
        say(f"cannot break the power down: {error}")
        return 1

    sections = []
    for result in ([old] if old else []) + [new]:
        sections.append((f"Power by group, {result['run']}", *group_table(result), notes(result)))
        sections.append((f"Power by unit, {result['run']}", *unit_table(result), []))
    if old:
        for title, header, rows in compare_tables(old, new, args.top):
            sections.append((f"{title}, {old['run']} against {new['run']}", header, rows, []))
    else:
        sections.append((f"Register groups, the {args.top} largest, {new['run']}", *register_table(new, args.top), []))

    for title, header, rows, lines in sections:
        print(f"\n{title}\n")
        print(text_table(header, rows))
        for line in lines:
            print(line)

    if args.rst:
        runs = f"{old['run']} and {new['run']}" if old else new["run"]
        with open(args.rst, "w") as file:
            file.write(f".. Generated by scripts/power_breakdown.py from {runs}.\n")
            for title, header, rows, lines in sections:
                table = "\n".join("   " + line for line in rst_table(header, rows).splitlines())
                file.write(f"\n.. table:: {title}\n\n{table}\n")
                if lines:
                    file.write("\n" + "\n".join(lines) + "\n")
        say(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
