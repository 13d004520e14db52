#!/usr/bin/env python3
# Spare cell report

import argparse
import bisect
import fnmatch
import re
import sys

LIBRARY_PREFIX = "sky130_fd_sc_hd__"
GENERATOR = "scripts/spare_report.py"

# Kinds of spare that a change can use, as patterns of the master without the library prefix
GROUPS = {
    "mux2": r"mux2_\d+",
    "inverter": r"inv_\d+",
    "nand2 or nor2": r"n(and|or)2_\d+",
    "nand2": r"nand2_\d+",
    "nor2": r"nor2_\d+",
    "and2": r"and2_\d+",
    "or2": r"or2_\d+",
    "buffer": r"buf_\d+",
    "buf_2 or buf_4": r"buf_[24]",
    "delay": r"dlygate4sd\d_1|dlymetal6s2s_1|clkdlybuf4s\d+_\d+",
}

# Cases of a later metal-only change, each counted from a minimal edit by hand.
# A need is (kind, count, anchor): the anchor "flop" is each target flop on its own, "bit N" is
# one flop of the target bus, "bits A-B" is every flop of that range with one gate each, and
# "region" is the box of the region that holds the unit's cells. A timed case's decode stands in the
# island of its inverter and nand2 and drives that nand2 alone, so it needs no reach to the flop.
# A "series" gate stands between a flop's D pin and its old driver, which then drives out to the spare,
# so both of its legs must meet the slew limit.
# The CE control is its run control: path_active, ending, idle_q and the credit counter.
CASES = [
    {
        "name": "ctrl_ahb",
        "title": "next state of one control bit in u_ahb_regs",
        "targets": ["u_ahb_regs.*"],
        "needs": [("mux2", 1, "flop"), ("inverter", 1, "flop"), ("nand2 or nor2", 1, "flop")],
    },
    {
        "name": "ctrl_dsp",
        "title": "next state of one control bit in u_dsp_regs",
        "targets": ["u_dsp_regs.*"],
        "needs": [("mux2", 1, "flop"), ("inverter", 1, "flop"), ("nand2 or nor2", 1, "flop")],
    },
    {
        "name": "ctrl_ce",
        "title": "next state of one CE run control bit",
        "targets": ["u_ce_unit.path_active$*", "u_ce_unit.ending$*", "u_ce_unit.idle_q$*",
                    "u_ce_unit.credits[[]*"],
        "needs": [("mux2", 1, "flop"), ("inverter", 1, "flop"), ("nand2 or nor2", 1, "flop")],
    },
    {
        "name": "clip_clear",
        "title": "CLIP_COUNT cleared on each answered read of 0x805",
        "targets": ["u_dsp_regs.clip_count_q[[]*"],
        "bus": 32,
        "region_of": "u_dsp_regs.*",
        "needs": [("and2", 31, "bits 1-31"), ("mux2", 1, "bit 0"), ("and2", 1, "bit 0"),
                  ("and2", 9, "region"), ("nor2", 4, "region"), ("inverter", 2, "region"),
                  ("buf_2 or buf_4", 4, "region")],
        "region_and2": 50,
        "series": [("and2", "bits 1-31"), ("mux2", "bit 0")],
    },
    {
        "name": "id_version",
        "title": "ID version 2 to 3, bit 8 of the ID read word",
        "targets": ["u_ahb_regs.rdata_q[[]8]*"],
        "needs": [("inverter", 1, "flop"), ("nand2", 1, "flop")],
        "timed": True,
        "decode": [("nand2", 1), ("nor2", 2), ("and2", 1)],
    },
    {
        "name": "hold",
        "title": "hold fix at any flop",
        "targets": ["*"],
        "needs": [("delay", 1, "flop")],
        "paired": ("delay", "buffer"),
    },
]


# Rules of the islands
RULES = {
    "names": "spare_<island>_<NN>",
    "places": "every spare placed",
    "tied inputs": "every input on its island's tie net, RESET_B and SET_B high",
    "tie drivers": "each tie net driven by its island's conb_1 alone",
    "open outputs": "no output drives a net with another pin",
    "functional nets": "no spare pin on a functional net",
    "island mix": "a conb_1 and two diode_2 in every island",
    "scan pins": "no spare flop with a scan pin",
    "netlist": "the netlist holds the same spares and pins",
}
EDIT_RULE = ("edit", "every pin of the edit list on its net after, in the DEF and the netlist")
BASE_RULE = ("base list", "every spare of the base list in its place with its kind, and no other")


class InputError(Exception):
    pass


def say(text):
    print(f"spare-report: {text}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty
def liberty_cells(path, wanted):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    cap_match = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', text)
    time_match = re.search(r'time_unit\s*:\s*"([\d.]+)(\w+)"', text)
    if not cap_match or not time_match:
        raise InputError(f"{path}: no capacitive_load_unit or time_unit")
    cap_scale = float(cap_match.group(1)) * {"ff": 1.0, "pf": 1e3}[cap_match.group(2).lower()]
    time_scale = float(time_match.group(1)) * {"ps": 1e-3, "ns": 1.0}[time_match.group(2).lower()]
    cells = {}
    starts = [(m.group(1), m.start()) for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    for name, start in starts:
        if name not in wanted:
            continue
        group = parse_group(text, text.index("{", start) + 1)[0]
        cells[name] = liberty_cell(group, cap_scale, time_scale)
    return cells


def parse_group(text, position):
    """Parse a Liberty group body from position to its closing brace, as a list of items."""
    items = []
    token = re.compile(r'\s*(?:(\})|([\w.]+)\s*(?::\s*("[^"]*"|[^;\n]+?)\s*;|\(([^)]*)\)\s*(\{|;)?))', re.S)
    while True:
        match = token.match(text, position)
        if not match:
            raise InputError(f"Liberty: cannot parse at '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group(1):
            return items, position
        key = match.group(2)
        if match.group(3) is not None:
            items.append(("attr", key, match.group(3).strip().strip('"')))
        elif match.group(5) == "{":
            body, position = parse_group(text, position)
            items.append(("group", key, match.group(4).strip().strip('"'), body))
        else:
            items.append(("complex", key, match.group(4)))


def attributes(items):
    return {item[1]: item[2] for item in items if item[0] == "attr"}


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def liberty_table(body, cap_scale, time_scale):
    index_1 = index_2 = values = None
    for item in body:
        if item[0] != "complex":
            continue
        if item[1] == "index_1":
            index_1 = numbers(item[2])
        elif item[1] == "index_2":
            index_2 = numbers(item[2])
        elif item[1] == "values":
            values = numbers(item[2])
    if index_1 is None or values is None:
        return None
    if index_2 is None:
        index_2 = [0.0]
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return {
        "slew": [value * time_scale for value in index_1],
        "load": [value * cap_scale for value in index_2],
        "values": [[value * time_scale for value in row] for row in rows],
    }


def liberty_cell(items, cap_scale, time_scale):
    cell = {"pins": {}, "flop": False}
    for item in items:
        if item[0] == "group" and item[1] in ("ff", "ff_bank"):
            cell["flop"] = True
        if item[0] != "group" or item[1] != "pin":
            continue
        values = attributes(item[3])
        pin = {"direction": values.get("direction", ""), "arcs": []}
        capacitances = [float(values[key]) * cap_scale for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                        if key in values]
        pin["capacitance"] = max(capacitances) if capacitances else 0.0
        if "max_capacitance" in values:
            pin["max_capacitance"] = float(values["max_capacitance"]) * cap_scale
        for timing in item[3]:
            if timing[0] != "group" or timing[1] != "timing":
                continue
            kind = attributes(timing[3]).get("timing_type", "combinational")
            if re.match(r"(setup|hold|recovery|removal|min_pulse|skew|non_seq)", kind):
                continue
            arc = {"from": attributes(timing[3]).get("related_pin", ""), "type": kind}
            for table in timing[3]:
                if table[0] == "group" and table[1] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    parsed = liberty_table(table[3], cap_scale, time_scale)
                    if parsed:
                        arc[table[1]] = parsed
            if "rise_transition" in arc or "fall_transition" in arc:
                pin["arcs"].append(arc)
        cell["pins"][item[2]] = pin
    return cell


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[i], points[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def table_value(table, slew, load):
    column = [interpolate(table["load"], row, load) for row in table["values"]]
    return interpolate(table["slew"], column, slew)


def worst(cell, pin_name, tables, slew, load):
    pin = cell["pins"][pin_name]
    results = [table_value(arc[name], slew, load) for arc in pin["arcs"] for name in tables if name in arc]
    return max(results) if results else 0.0


def output_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] == "output" and pin["arcs"]]


def reach_of(cell, limit, slew, pins=None):
    """Largest load on the worst output at which the transition stays within limit, and what binds."""
    best = None
    for name in pins or output_pins(cell):
        pin = cell["pins"][name]
        loads = sorted({load for arc in pin["arcs"] for key in ("rise_transition", "fall_transition")
                        if key in arc for load in arc[key]["load"]})
        transition = [worst(cell, name, ("rise_transition", "fall_transition"), slew, load) for load in loads]
        crossing = None
        for i in range(1, len(loads)):
            if transition[i] >= limit:
                crossing = loads[i - 1] + (loads[i] - loads[i - 1]) * (limit - transition[i - 1]) / \
                    (transition[i] - transition[i - 1])
                break
        if crossing is None:
            crossing = loads[-1] + (loads[-1] - loads[-2]) * (limit - transition[-1]) / (transition[-1] - transition[-2])
        maximum = pin.get("max_capacitance", float("inf"))
        value = (crossing, "slew") if crossing <= maximum else (maximum, "max cap")
        if best is None or value[0] < best[0]:
            best = (value[0], value[1], name)
    return best


def input_cap(cell):
    return max(pin["capacitance"] for pin in cell["pins"].values() if pin["direction"] == "input")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        name = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF
def def_statements(handle, first_line):
    """Yield the statements of a DEF section, each as one string, up to its END line."""
    text = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if not text and not stripped.startswith("-"):
            continue
        text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip()
            text = ""
    raise InputError(f"DEF ends inside the section that starts with '{first_line.strip()}'")


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "regions": {}, "groups": {},
              "hard_blockages": [], "nets": {}, "wires": {}}
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design["units"] = float(words[3])
            elif key == "DIEAREA":
                design["die"] = [int(value) for pair in point.findall(line) for value in pair]
            elif key == "ROW":
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif key == "COMPONENTS":
                seen.add(key)
                for statement in def_statements(handle, line):
                    parts = statement.split()
                    placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    if len(parts) < 3:
                        raise InputError(f"DEF: cannot parse component '{statement[:80]}'")
                    design["components"][unescape(parts[1])] = {
                        "master": parts[2],
                        "status": placed.group(1) if placed else "UNPLACED",
                        "x": int(placed.group(2)) if placed else None,
                        "y": int(placed.group(3)) if placed else None,
                        "orient": placed.group(4) if placed else "",
                    }
            elif key == "REGIONS":
                seen.add(key)
                for statement in def_statements(handle, line):
                    name = unescape(statement.split()[1])
                    values = [int(value) for pair in point.findall(statement) for value in pair]
                    boxes = [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]
                    kind = re.search(r"\+\s*TYPE\s+(\w+)", statement)
                    design["regions"][name] = {"boxes": boxes, "type": kind.group(1) if kind else ""}
            elif key == "GROUPS":
                seen.add(key)
                for statement in def_statements(handle, line):
                    head, _, tail = statement.partition("+")
                    names = head.split()[1:]
                    region = re.search(r"REGION\s+(\S+)", tail)
                    design["groups"][unescape(names[0])] = {
                        "members": [unescape(name) for name in names[1:]],
                        "region": unescape(region.group(1)) if region else "",
                    }
            elif key == "BLOCKAGES":
                for statement in def_statements(handle, line):
                    if re.match(r"-\s*PLACEMENT\s+RECT", statement):
                        design["hard_blockages"].append(tuple(int(value) for pair in point.findall(statement)
                                                              for value in pair))
            elif key == "NETS":
                seen.add(key)
                read_nets(handle, line, design["nets"], design["wires"])
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise InputError(f"DEF {path} has no {section} section")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"DEF {path} has no UNITS or DIEAREA")
    return design


def read_nets(handle, first_line, nets, wires):
    """Read the connections of each net, which stand before its first '+', and the length of its
    routed wire on each layer in database units."""
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    segment = re.compile(r"\b(li1|met\d)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
    name = None
    text = ""
    in_wires = False
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if name is None:
            if not stripped.startswith("-"):
                continue
            parts = stripped.split(None, 2)
            name = unescape(parts[1])
            text = parts[2] if len(parts) > 2 else ""
            in_wires = False
        elif not in_wires:
            text += " " + stripped
        if not in_wires:
            head, plus, _ = text.partition("+")
            if plus or head.rstrip().endswith(";"):
                nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in connection.findall(head.rstrip(" ;"))]
                in_wires = True
                line = text
        if in_wires:
            for layer, x1, y1, x2, y2 in segment.findall(line):
                length = (0 if x2 == "*" else abs(int(x2) - int(x1))) + (0 if y2 == "*" else abs(int(y2) - int(y1)))
                lengths = wires.setdefault(name, {})
                lengths[layer] = lengths.get(layer, 0) + length
        if stripped.endswith(";"):
            name = None
    raise InputError(f"DEF ends inside the section that starts with '{first_line.strip()}'")


# Netlist
def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error}")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    port = re.compile(r"\.([\w$]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instances = {}
    for match in instance.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = match.group(2).strip().lstrip("\\")
        instances[name] = {
            "master": master,
            "pins": {pin: net.strip().lstrip("\\") for pin, net in port.findall(match.group(3))},
        }
    if not instances:
        raise InputError(f"netlist {path} has no cell instances")
    return instances


def read_rc(path):
    layers = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", line)
                if match:
                    layers[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)) * 1e3)
    except OSError as error:
        raise InputError(f"cannot read RC settings {path}: {error}")
    wanted = ["met1", "met2", "met3", "met4"]
    if any(layer not in layers for layer in wanted):
        raise InputError(f"{path}: no set_layer_rc line for each of {', '.join(wanted)}")
    return {layer: layers[layer] for layer in wanted}


def read_spef(path):
    """Total capacitance of each net in fF, from a SPEF file of extracted parasitics."""
    names = {}
    caps = {}
    scale = 1.0
    try:
        with open(path) as handle:
            in_map = False
            for line in handle:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = unescape(parts[1].strip())
                    elif not parts[0][1:].isdigit():
                        in_map = False
                if line.startswith("*D_NET"):
                    _, key, total = line.split()[:3]
                    caps[names.get(key, unescape(key))] = float(total) * scale
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read parasitics {path}: {error}")
    if not caps:
        raise InputError(f"{path} holds no net")
    return caps


def read_slew_limit(path):
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set_max_transition\s+([\d.]+)\s+\[current_design\]", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        raise InputError(f"cannot read constraints {path}: {error}")
    raise InputError(f"{path}: no set_max_transition on the design")


# Geometry
class Layout:
    def __init__(self, design, masters):
        self.scale = design["units"]
        self.centres = {}
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None or master["size"] is None:
                raise InputError(f"no LEF size for master {component['master']} of {name}")
            if component["x"] is None:
                continue
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.centres[name] = (component["x"] / self.scale + width / 2, component["y"] / self.scale + height / 2)

    def box(self, values):
        return tuple(value / self.scale for value in values)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Spares and their rules
def spare_island(name):
    match = re.fullmatch(r"spare_(.+)_(\d+)", name)
    return match.group(1) if match else None


def check_rules(design, masters, netlist, edit=None):
    """Return the broken rules as (rule, detail) and the islands. The pins of an edit list are exempt from
    the tie, open and functional net rules and must carry their net after instead."""
    failures = []
    changed = {(row["instance"], row["pin"]): row["after"] for row in edit or []}
    components = design["components"]
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    islands = {}
    for name, component in spares.items():
        island = spare_island(name)
        if island is None:
            failures.append(("names", f"{name}: name is not spare_<island>_<NN>"))
            continue
        islands.setdefault(island, []).append(name)
        if component["x"] is None:
            failures.append(("places", f"{name}: not placed"))

    # Connections of every spare pin
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in spares:
                pin_net[(inst, pin)] = net
    for net, pins in design["nets"].items():
        spare_pins = [(inst, pin) for inst, pin in pins if inst in spares]
        if not spare_pins:
            continue
        match = re.fullmatch(r"spare_(.+)_(lo|hi)", net)
        if match is None:
            for inst, pin in spare_pins:
                direction = masters[spares[inst]["master"]]["pins"].get(pin, {}).get("direction", "")
                if (direction == "OUTPUT" and len(pins) == 1) or (inst, pin) in changed:
                    continue
                failures.append(("functional nets", f"{inst}/{pin}: on functional net {net}"))
            continue
        island, level = match.groups()
        tie = "LO" if level == "lo" else "HI"
        drivers = []
        for inst, pin in pins:
            if inst == "PIN" or inst not in spares or spare_island(inst) != island:
                if changed.get((inst, pin)) != net:
                    failures.append(("functional nets", f"tie net {net}: holds {inst}/{pin}, which is not of island "
                                                        f"{island}"))
                continue
            master = spares[inst]["master"]
            direction = masters[master]["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers.append((inst, pin, master))
        if len(drivers) != 1 or not drivers[0][2].endswith("conb_1") or drivers[0][1] != tie:
            names = ", ".join(f"{inst}/{pin}" for inst, pin, _ in drivers) or "nothing"
            failures.append(("tie drivers", f"tie net {net}: driven by {names}, not by the island's conb_1 {tie} alone"))

    for island, names in sorted(islands.items()):
        kinds = [spares[name]["master"].removeprefix(LIBRARY_PREFIX) for name in names]
        if kinds.count("conb_1") < 1 or kinds.count("diode_2") < 2:
            failures.append(("island mix", f"island {island}: {kinds.count('conb_1')} conb_1 and "
                             f"{kinds.count('diode_2')} diode_2, needs 1 and 2"))
        for name in sorted(names):
            master = spares[name]["master"]
            kind = master.removeprefix(LIBRARY_PREFIX)
            pins = masters[master]["pins"]
            if kind.startswith("sdf") or any(pin in pins for pin in ("SCD", "SCE", "SCAN_IN")):
                failures.append(("scan pins", f"{name}: spare flop {kind} has a scan pin"))
            for pin, info in sorted(pins.items()):
                if info["use"] in ("POWER", "GROUND") or kind == "conb_1":
                    continue
                net = pin_net.get((name, pin))
                if (name, pin) in changed:
                    continue
                if info["direction"] == "INPUT":
                    level = "hi" if pin in ("RESET_B", "SET_B") else "lo"
                    expected = f"spare_{island}_{level}"
                    if net != expected:
                        failures.append(("tied inputs", f"{name}/{pin}: on {net or 'no net'}, not on {expected}"))
                elif info["direction"] == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                    failures.append(("open outputs", f"{name}/{pin}: output drives net {net} with other pins"))

            # Confirm the place and pins in the netlist
            cell = netlist.get(name)
            if cell is None:
                failures.append(("netlist", f"{name}: not in the netlist"))
                continue
            if cell["master"] != master:
                failures.append(("netlist", f"{name}: {master} in the DEF, {cell['master']} in the netlist"))
            for pin, info in pins.items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = cell["pins"].get(pin, "")
                if net != (pin_net.get((name, pin)) or "") and not (net == "" and info["direction"] == "OUTPUT"
                                                                        and pin_net.get((name, pin)) is None):
                    failures.append(("netlist", f"{name}/{pin}: on '{net}' in the netlist, "
                                                 f"'{pin_net.get((name, pin), '')}' in the DEF"))
    for name, cell in netlist.items():
        if name.startswith("spare_") and name not in spares:
            failures.append(("netlist", f"{name}: in the netlist, not in the DEF"))
        if not name.startswith("spare_"):
            for pin, net in cell["pins"].items():
                if net.startswith("spare_") and changed.get((name, pin)) != net:
                    failures.append(("functional nets", f"{name}/{pin}: functional cell on spare net {net} in the netlist"))

    # Pins of the edit on their net after, in the DEF and the netlist
    if edit is not None:
        all_pins = {pin: net for net, pins in design["nets"].items() for pin in pins}
        for row in edit:
            name, pin, after = row["instance"], row["pin"], row["after"]
            where = f"line {row['line']}: {name}/{pin}"
            component = components.get(name)
            if component is None:
                failures.append(("edit", f"{where}: no such instance in the DEF"))
                continue
            kind = component["master"].removeprefix(LIBRARY_PREFIX)
            if kind != row["master"]:
                failures.append(("edit", f"{where}: {kind} in the DEF, {row['master']} in the list"))
            island = spare_island(name) if name.startswith("spare_") else "-"
            if island != row["island"]:
                failures.append(("edit", f"{where}: island {island} in the DEF, {row['island']} in the list"))
            if pin not in masters[component["master"]]["pins"]:
                failures.append(("edit", f"{where}: {kind} has no pin {pin}"))
                continue

            # A spare starts from its tie net or an open output
            if name in spares and kind != "conb_1":
                direction = masters[component["master"]]["pins"][pin]["direction"]
                level = "hi" if pin in ("RESET_B", "SET_B") else "lo"
                start = f"spare_{island}_{level}" if direction == "INPUT" else "-"
                if row["before"] != start:
                    failures.append(("edit", f"{where}: net before {row['before']}, but a spare pin starts on {start}"))
            expected = None if after == "-" else after
            if all_pins.get((name, pin)) != expected:
                failures.append(("edit", f"{where}: on {all_pins.get((name, pin)) or 'no net'} in the DEF, "
                                         f"{after} in the list"))
            cell = netlist.get(name)
            if cell is None:
                failures.append(("edit", f"{where}: no such instance in the netlist"))
            elif (cell["pins"].get(pin) or None) != expected:
                failures.append(("edit", f"{where}: on {cell['pins'].get(pin) or 'no net'} in the netlist, "
                                         f"{after} in the list"))
    return failures, islands


# Spares against the list of the layout before the edit, which must all stay
def compare_list(path, spares, units):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read spare list {path}: {error}")
    failures = []
    listed = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) not in (6, 7):
            raise InputError(f"{path}:{number}: expected instance, kind, island, x, y and orientation")
        name, kind, _, x, y, orient = words[:6]
        listed.add(name)
        component = spares.get(name)
        if component is None:
            failures.append(f"{name}: in {path}, not in the DEF")
            continue
        here = (component["master"].removeprefix(LIBRARY_PREFIX), f"{component['x'] / units:.3f}",
                f"{component['y'] / units:.3f}", component["orient"])
        if here != (kind, x, y, orient):
            failures.append(f"{name}: {' '.join(here)} in the DEF, {kind} {x} {y} {orient} in {path}")
    if not listed:
        raise InputError(f"spare list {path} holds no spares")
    failures += [f"{name}: in the DEF, not in {path}" for name in sorted(set(spares) - listed)]
    return failures


# Edit list of a metal-only change, one changed pin a row
def read_edit(path):
    rows = []
    seen = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read edit list {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 6 or not all(fields):
            raise InputError(f"{path}:{number}: expected six tab-separated fields (instance, master, island, pin, "
                             f"net before, net after), got '{line.strip()[:80]}'")
        instance, master, island, pin, before, after = (field.lstrip("\\") for field in fields)
        if master.startswith(LIBRARY_PREFIX):
            raise InputError(f"{path}:{number}: master {master} carries the library prefix")
        if (instance, pin) in seen:
            raise InputError(f"{path}:{number}: {instance}/{pin} is listed again, first on line {seen[(instance, pin)]}")
        seen[(instance, pin)] = number
        rows.append({"instance": instance, "master": master, "island": island, "pin": pin, "before": before,
                     "after": after, "line": number})
    if not rows:
        raise InputError(f"edit list {path} holds no rows")
    return rows


# Matching of needs to spares, each spare used once
def match_needs(slots, candidates):
    """slots: list of slot ids; candidates: slot -> list of spares. Return slot -> spare."""
    owner = {}

    def augment(slot, visited):
        for spare in candidates[slot]:
            if spare in visited:
                continue
            visited.add(spare)
            if spare not in owner or augment(owner[spare], visited):
                owner[spare] = slot
                return True
        return False

    for slot in slots:
        augment(slot, set())
    return {slot: spare for spare, slot in owner.items()}


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the final layout: reach, cases, grid and rules")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", help="slow-corner Liberty of the cells")
    parser.add_argument("--lef", action="append", help="cell and macro LEF, once each")
    parser.add_argument("--rc", help="layer RC settings of the platform")
    parser.add_argument("--sdc", help="functional constraints, for the slew limit")
    parser.add_argument("--id-slack", type=float,
                        help="setup slack in ns at the slow corner of the flop that registers ID bit 8")
    parser.add_argument("--input-slew", type=float, default=0.3, help="input slew of every spare, ns")
    parser.add_argument("--detour", type=float, default=1.1, help="routed length over Manhattan distance")
    parser.add_argument("--grid-pitch", type=float, default=100.0, help="um")
    parser.add_argument("--halo", type=float, default=5.0, help="SRAM halo, um")
    parser.add_argument("--spef", help="extracted parasitics of a routed layout at the slow corner, for the nets "
                        "of an edit")
    parser.add_argument("--report")
    parser.add_argument("--list", dest="list_file")
    parser.add_argument("--list-only", action="store_true", help="write the spare list from the DEF alone")
    parser.add_argument("--edit", help="edit list of a layout whose spares are used, tab-separated: instance, "
                                       "master, island or '-', pin, net before, net after")
    parser.add_argument("--branch", action="append", default=[], metavar="NET=INSTANCE[/PIN]",
                        help="an existing net that gains a branch to an input of a spare, once a branch")
    parser.add_argument("--base-list", help="spare list of the layout before the edit")
    parser.add_argument("--first-leg", choices=("kept", "rerouted"), default="kept",
                        help="load of a counter bit's old D driver: its net as it stands with a branch to the "
                             "spare, or its net without the flop's D pin rerouted to the spare")
    parser.add_argument("--cut-bits", default="", metavar="N,M",
                        help="counter bits that the edit carries by a cut one gate further up")
    args = parser.parse_args()
    try:
        args.cut_bits = {int(bit) for bit in args.cut_bits.replace(",", " ").split()}
    except ValueError:
        parser.error(f"--cut-bits {args.cut_bits}: expected bit numbers separated by commas")
    if args.list_only:
        if not args.list_file:
            parser.error("--list-only needs --list")
    else:
        missing = [option for option, value in (("--netlist", args.netlist), ("--liberty", args.liberty),
                                                 ("--lef", args.lef), ("--rc", args.rc), ("--sdc", args.sdc),
                                                 ("--id-slack", args.id_slack), ("--report", args.report))
                   if value is None]
        if missing:
            parser.error(f"the report needs {', '.join(missing)}")

    try:
        return Report(args).run()
    except InputError as error:
        print(f"spare-report: ERROR: {error}", file=sys.stderr, flush=True)
        return 2


class Report:
    def __init__(self, args):
        self.args = args
        self.lines = []

    def out(self, text=""):
        self.lines.append(text)
        print(text, flush=True)

    def table(self, header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        self.out(rule)
        self.out("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
        self.out(rule)
        for row in rows:
            self.out("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        self.out(rule)
        self.out()

    def run(self):
        args = self.args
        if args.list_only:
            say(f"reading {args.def_file}")
            design = read_def(args.def_file)
            spares = {name: component for name, component in design["components"].items()
                      if name.startswith("spare_")}
            if not spares:
                raise InputError(f"{args.def_file} has no spare_* components")
            unnamed = [name for name in spares if spare_island(name) is None]
            unplaced = [name for name in spares if spares[name]["x"] is None]
            if unnamed or unplaced:
                raise InputError(f"{len(unnamed)} spares without an island in their name and {len(unplaced)} "
                                 f"unplaced, such as {(unnamed + unplaced)[0]}")
            used = None
            if args.edit:
                used = {row["instance"] for row in read_edit(args.edit) if row["instance"].startswith("spare_")}
                unknown = sorted(used - set(spares))
                if unknown:
                    raise InputError(f"the edit list names spares that the DEF lacks, such as {unknown[0]}")
            write_list(args.list_file, spares, design["units"], used)
            say(f"wrote {args.list_file} with {len(spares)} spares")
            return 0

        # Read the inputs
        say(f"reading {args.def_file}")
        self.design = read_def(args.def_file)
        design = self.design
        say(f"{len(design['components'])} components, {len(design['nets'])} nets, {len(design['regions'])} regions")
        say(f"reading {args.netlist}")
        self.netlist = read_netlist(args.netlist)
        self.masters = read_lef(args.lef)
        self.layout = Layout(design, self.masters)
        rc = read_rc(args.rc)
        slew_limit = read_slew_limit(args.sdc)
        self.slew_limit = slew_limit
        self.limit_loads = {}
        self.pin_net = {pin: net for net, pins in design["nets"].items() for pin in pins}
        used = {component["master"] for component in design["components"].values()}
        reference_flop = LIBRARY_PREFIX + "dfxtp_1"
        say(f"reading {args.liberty} for {len(used)} masters")
        self.library = liberty_cells(args.liberty, used | {reference_flop})
        library = self.library
        logical = [master for master in used if master.startswith(LIBRARY_PREFIX) and master not in library
                   and any(pin["use"] not in ("POWER", "GROUND") for pin in self.masters[master]["pins"].values())]
        if logical:
            raise InputError(f"no Liberty cell for {', '.join(sorted(logical))}")

        self.spares = {name: component for name, component in design["components"].items()
                       if name.startswith("spare_")}
        spares = self.spares
        if not spares:
            raise InputError(f"{args.def_file} has no spare_* components")
        missing = sorted({spares[name]["master"] for name in spares} - set(library))
        if missing:
            raise InputError(f"no Liberty cell for spare masters {', '.join(missing)}")

        # Wire per um: the mean capacitance and the highest resistance of met1 to met4
        self.wire_cap = sum(cap for cap, _ in rc.values()) / len(rc) * args.detour
        self.layer_cap = {layer: cap for layer, (cap, _) in rc.items()}
        self.spef = read_spef(args.spef) if args.spef else None
        self.wire_res = max(res for _, res in rc.values()) * args.detour

        self.out(f"Spare cells of {args.def_file}")
        self.out()
        self.out(f"Written by {GENERATOR}. The reach of a spare is the largest load that keeps its output "
                 f"within the {slew_limit:.2f} ns slew limit and within its maximum capacitance at the slow corner, "
                 f"for an input slew of {args.input_slew:.2f} ns. Wire is {self.wire_cap:.4f} fF/um and "
                 f"{self.wire_res:.3f} ohm/um: the mean capacitance and the highest resistance of met1 to met4 in "
                 f"{args.rc}, times a detour of {args.detour:.2f} over the Manhattan distance between cell centres.")
        self.out()

        # Reach of each kind of spare
        self.reference_pin = library[reference_flop]["pins"]["D"]["capacitance"]
        self.reach = {}
        rows = []
        for master in sorted({spares[name]["master"] for name in spares}):
            if not output_pins(library[master]):
                continue
            cap, binding, pin = reach_of(library[master], slew_limit, args.input_slew)
            self.reach[master] = {"cap": cap, "pin": pin}
            slew = worst(library[master], pin, ("rise_transition", "fall_transition"), args.input_slew, cap)
            rows.append([master.removeprefix(LIBRARY_PREFIX), f"{cap:.1f}", f"{self.reach_length(master):.0f}",
                         binding, f"{slew:.3f}"])
        self.out(f"Reach at the slow corner, in wire to a flop D pin of {self.reference_pin:.2f} fF")
        self.out()
        self.table(["kind", "C_reach fF", "reach um", "limited by", "slew at C_reach ns"], rows)

        # Spares taken by an edit are not free for the cases
        self.edit = None
        self.used = set()
        if args.edit:
            say(f"reading {args.edit}")
            self.edit = read_edit(args.edit)
            self.used = {row["instance"] for row in self.edit if row["instance"] in spares}
            say(f"{len(self.edit)} changed pins, {len(self.used)} spares used")
        self.by_group = {group: sorted(name for name in spares if spares[name]["master"] in self.reach
                                       and name not in self.used and re.fullmatch(pattern, self.kind_of(name)))
                         for group, pattern in GROUPS.items()}
        self.flops = sorted(name for name, component in design["components"].items()
                            if not name.startswith("spare_") and library.get(component["master"], {}).get("flop"))
        self.flop_names = set(self.flops)
        unplaced = [name for name in self.flops if name not in self.layout.centres]
        if unplaced:
            raise InputError(f"{len(unplaced)} flops are not placed, such as {unplaced[0]}")
        say(f"{len(spares)} spares, {len(self.flops)} flops outside them")

        # Cases
        failed = []
        summary = []
        for case in CASES:
            say(f"case {case['name']}")
            targets = [flop for flop in self.flops
                       if any(fnmatch.fnmatchcase(flop, pattern) for pattern in case["targets"])]
            if not targets:
                raise InputError(f"case {case['name']}: no flop matches {' '.join(case['targets'])}")
            self.out(f"Case {case['name']}: {case['title']}")
            self.out()
            self.out(f"Targets: {len(targets)} flops matching {' '.join(case['targets'])}.")
            if "bus" in case and self.edit is not None:
                passed = self.edit_case(case, targets)
            elif "bus" in case:
                passed = self.bus_case(case, targets)
            else:
                passed = self.flop_case(case, targets)
            # Once an edit has used spares, the other cases tell what is left for a later change
            if self.edit is not None and "bus" not in case:
                summary.append([case["name"], "pass" if passed else "short after the edit"])
                continue
            summary.append([case["name"], "pass" if passed else "FAIL"])
            if not passed:
                failed.append(case["name"])

        # Existing nets that gain a branch to a spare
        if args.branch:
            say("branches")
            passed = self.branch_check(args.branch)
            summary.append(["branches", "pass" if passed else "FAIL"])
            if not passed:
                failed.append("branches")

        # Every net that the edit connects
        if self.edit is not None:
            say("nets of the edit")
            passed = self.edit_nets()
            summary.append(["edit nets", "pass" if passed else "FAIL"])
            if not passed:
                failed.append("edit nets")

        # Grid over the standard-cell area
        say("grid")
        self.grid()

        # Rules of the islands
        say("rules")
        failures, islands = check_rules(design, self.masters, self.netlist, self.edit)
        rules = dict(RULES)
        if args.base_list:
            rules[BASE_RULE[0]] = BASE_RULE[1]
            failures += [(BASE_RULE[0], detail) for detail in compare_list(args.base_list, spares, design["units"])]
        if self.edit is not None:
            rules[EDIT_RULE[0]] = EDIT_RULE[1]
            self.out(f"Island rules: {len(islands)} islands, {len(spares)} spares, {len(self.used)} of them used by "
                     f"the edit. The pins of the edit list are exempt from the rules 'tied inputs', 'open outputs' "
                     f"and 'functional nets', and must carry the net after of the list.")
        else:
            self.out(f"Island rules: {len(islands)} islands, {len(spares)} spares")
        self.out()
        rows = []
        for rule in rules:
            broken = [detail for name, detail in failures if name == rule]
            rows.append([rule, rules[rule], len(broken), "pass" if not broken else "FAIL"])
        self.table(["rule", "meaning", "broken", "result"], rows)
        for rule in rules:
            broken = [detail for name, detail in failures if name == rule]
            for detail in broken[:10]:
                self.out(f"FAIL  rule {rule}: {detail}")
            if len(broken) > 10:
                self.out(f"FAIL  rule {rule}: {len(broken) - 10} more")
        if failures:
            self.out()
        summary.append(["rules", "pass" if not failures else f"FAIL ({len(failures)} broken)"])
        if failures:
            failed.append("rules")

        # Spare list
        if args.list_file:
            write_list(args.list_file, spares, design["units"], self.used if self.edit is not None else None)
            say(f"wrote {args.list_file}")

        self.table(["check", "result"], summary)
        self.out("SPARE REPORT PASS" if not failed else f"SPARE REPORT FAIL: {', '.join(failed)}")
        with open(args.report, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        say(f"wrote {args.report}")
        return 1 if failed else 0

    # Loads and reach
    def kind_of(self, spare):
        return self.spares[spare]["master"].removeprefix(LIBRARY_PREFIX)

    def reach_length(self, master):
        return max(self.reach[master]["cap"] - self.reference_pin, 0.0) / self.wire_cap

    def load_at(self, spare, point, pin_cap):
        return self.wire_cap * manhattan(self.layout.centres[spare], point) + pin_cap

    def in_reach(self, spare, point, pin_cap):
        return self.load_at(spare, point, pin_cap) <= self.reach[self.spares[spare]["master"]]["cap"]

    def slew_at(self, spare, load):
        master = self.spares[spare]["master"]
        return worst(self.library[master], self.reach[master]["pin"], ("rise_transition", "fall_transition"),
                     self.args.input_slew, load)

    def d_pin(self, flop):
        master = self.design["components"][flop]["master"]
        pins = self.library[master]["pins"]
        if "D" not in pins:
            raise InputError(f"flop {flop} ({master}) has no D pin")
        return pins["D"]["capacitance"]

    def nearest(self, candidates, point):
        return min(candidates, key=lambda spare: (manhattan(self.layout.centres[spare], point), spare), default=None)

    def describe(self, spare, point, pin_cap):
        load = self.load_at(spare, point, pin_cap)
        return f"{spare} ({self.kind_of(spare)}) {manhattan(self.layout.centres[spare], point):.0f} um, " \
               f"{load:.1f} fF, {self.slew_at(spare, load):.3f} ns"

    # Each target flop on its own needs every kind within reach
    def flop_case(self, case, targets):
        counts = {}
        short = 0
        worst_key = None
        worst_target = None
        paired = case.get("paired")
        if paired:
            delay_group, buffer_group = paired
            islands_with_delay = {spare_island(spare) for spare in self.by_group[delay_group]}
            island_buffers = {}
            for spare in self.by_group[buffer_group]:
                if spare_island(spare) in islands_with_delay:
                    island_buffers.setdefault(spare_island(spare), []).append(spare)
        for flop in targets:
            point = self.layout.centres[flop]
            pin_cap = self.d_pin(flop)
            have = {group: sum(1 for spare in self.by_group[group] if self.in_reach(spare, point, pin_cap))
                    for group, _, _ in case["needs"]}
            # A delay cell out of reach still serves through a buffer of its own island that reaches
            if paired and have[delay_group] == 0:
                have[delay_group] = sum(1 for buffers in island_buffers.values()
                                        if any(self.in_reach(buffer, point, pin_cap) for buffer in buffers))
                if have[delay_group]:
                    self.paired_flops = getattr(self, "paired_flops", 0) + 1
            margin = min(have[group] - need for group, need, _ in case["needs"])
            if margin < 0:
                short += 1
            counts[flop] = have
            key = (margin, sum(have.values()), flop)
            if worst_key is None or key < worst_key:
                worst_key, worst_target = key, flop
        point = self.layout.centres[worst_target]
        pin_cap = self.d_pin(worst_target)
        self.out(f"Worst flop: {worst_target} at ({point[0]:.1f}, {point[1]:.1f}) um, D pin {pin_cap:.2f} fF. "
                 f"Flops short of a kind: {short} of {len(targets)}.")
        if paired:
            self.out(f"A {delay_group} cell out of reach of a flop counts when a {buffer_group} of its own island "
                     f"reaches it, the {delay_group} cell driving the {buffer_group} inside the island: "
                     f"{getattr(self, 'paired_flops', 0)} flops are served so.")
        self.out()
        rows = []
        for group, need, _ in case["needs"]:
            have = counts[worst_target][group]
            reached = [spare for spare in self.by_group[group] if self.in_reach(spare, point, pin_cap)]
            spare = self.nearest(reached or self.by_group[group], point)
            rows.append([group, need, have, "pass" if have >= need else "FAIL",
                         self.describe(spare, point, pin_cap) if spare else "none"])
        self.table(["kind", "needed", "within reach", "result", "nearest spare, distance, load, slew"], rows)
        passed = short == 0
        for group, need, _ in case["needs"]:
            lacking = sum(1 for flop in targets if counts[flop][group] < need)
            if lacking:
                self.out(f"FAIL  case {case['name']}: {group} short at {lacking} of {len(targets)} flops, "
                         f"worst {worst_target} with {counts[worst_target][group]} of {need}")
        lacking = [flop for flop in targets if any(counts[flop][group] < need for group, need, _ in case["needs"])]
        if lacking:
            self.out(f"Flops short of a kind ({min(len(lacking), 20)} of {len(lacking)} shown):")
            self.out()
            rows = []
            for flop in sorted(lacking, key=lambda name: (sum(counts[name].values()), name))[:20]:
                point = self.layout.centres[flop]
                for group, need, _ in case["needs"]:
                    if counts[flop][group] < need:
                        spare = self.nearest(self.by_group[group], point)
                        rows.append([flop, f"({point[0]:.0f}, {point[1]:.0f})", group,
                                     self.describe(spare, point, self.d_pin(flop)) if spare else "none"])
            self.table(["flop", "place um", "kind short", "nearest spare, distance, load, slew"], rows)
        if case.get("timed"):
            passed = self.or_stage(case, worst_target) and passed
        self.out(f"Case {case['name']}: {'pass' if passed else 'FAIL'}")
        self.out()
        return passed

    # Nets as they stand, with new branches
    def net_ends(self, net):
        pins = self.design["nets"].get(net)
        if pins is None:
            raise InputError(f"net {net} is not in the DEF")
        driver = None
        sinks = []
        for inst, pin in pins:
            if inst == "PIN":
                raise InputError(f"net {net} holds the port {pin}, which the load estimate does not model")
            master = self.design["components"][inst]["master"]
            if self.masters[master]["pins"].get(pin, {}).get("direction", "") == "OUTPUT":
                if driver is not None:
                    raise InputError(f"net {net} has two drivers, {driver[0]}/{driver[1]} and {inst}/{pin}")
                driver = (inst, pin, master)
            else:
                sinks.append((inst, pin, master))
        if driver is None or not self.library.get(driver[2], {}).get("pins", {}).get(driver[1], {}).get("arcs"):
            raise InputError(f"net {net} has no driver with a Liberty timing arc")
        return driver, sinks

    def pin_cap(self, master, pin):
        cell = self.library.get(master)
        if cell is None or pin not in cell["pins"]:
            raise InputError(f"no Liberty capacitance for {master}/{pin}")
        return cell["pins"][pin]["capacitance"]

    def limit_load(self, master, pin):
        key = (master, pin)
        if key not in self.limit_loads:
            self.limit_loads[key] = reach_of(self.library[master], self.slew_limit, self.args.input_slew, [pin])[0]
        return self.limit_loads[key]

    def driver_slew(self, driver, load):
        return worst(self.library[driver[2]], driver[1], ("rise_transition", "fall_transition"),
                     self.args.input_slew, load)

    # The wire of a net is the span of its cells' centres. A new branch is wired from the nearest of them.
    def net_state(self, net, drop=None):
        driver, sinks = self.net_ends(net)
        sinks = [sink for sink in sinks if sink[:2] != drop]
        points = [self.layout.centres[driver[0]]] + [self.layout.centres[inst] for inst, _, _ in sinks]
        length = span(points)
        wire = self.wire_cap * length
        # On a routed layout an edit's net is measured on its own wire, layer by layer
        routed = self.design["wires"].get(net) if self.edit is not None and drop is None else None
        if self.spef is not None and self.edit is not None and drop is None:
            if net not in self.spef:
                raise InputError(f"net {net} has no parasitics in {self.args.spef}")
            length = sum(routed.values()) / self.design["units"] if routed else length
            wire = self.spef[net]
        elif routed:
            # Wires left from before the edit may not reach its new pins, so the estimate of the
            # span stands where it is the larger
            units = self.design["units"]
            routed_wire = sum(value / units * self.layer_cap.get(layer, self.wire_cap) for layer, value in routed.items())
            if routed_wire > wire:
                length = sum(routed.values()) / units
                wire = routed_wire
        load = wire + sum(self.pin_cap(master, pin) for _, pin, master in sinks)
        return {"net": net, "driver": driver, "points": points, "pins": len(sinks) + 1, "length": length,
                "load": load, "limit": self.limit_load(driver[2], driver[1]), "rerouted": drop is not None}

    def branch(self, state, instance, pin_cap):
        length = min(manhattan(point, self.layout.centres[instance]) for point in state["points"])
        load = state["load"] + self.wire_cap * length + pin_cap
        return length, load, self.driver_slew(state["driver"], load)

    # Whole wire, load and slew of the old driver's net once it also drives the spare
    def first_leg(self, state, spare):
        pin_cap = input_cap(self.library[self.spares[spare]["master"]])
        if state["rerouted"]:
            length = span(state["points"] + [self.layout.centres[spare]])
            load = state["load"] + self.wire_cap * (length - state["length"]) + pin_cap
            return length, load, self.driver_slew(state["driver"], load)
        added, load, slew = self.branch(state, spare, pin_cap)
        return state["length"] + added, load, slew

    def second_leg(self, spare, point, pin_cap):
        load = self.load_at(spare, point, pin_cap)
        return manhattan(self.layout.centres[spare], point), load, self.slew_at(spare, load)

    # Gates for each bit of a bus and for the unit's decode, each spare used once
    def bus_case(self, case, targets):
        layout = self.layout
        bits = {}
        for flop in targets:
            match = re.search(r"\[(\d+)\]", flop)
            if match:
                bits[int(match.group(1))] = flop
        if sorted(bits) != list(range(case["bus"])):
            raise InputError(f"case {case['name']}: flops of bits {sorted(bits)}, expected 0 to {case['bus'] - 1}")
        pin_cap = max(self.d_pin(flop) for flop in targets)

        # Region of the group that holds the unit's cells
        region_name = None
        for group in self.design["groups"].values():
            if any(fnmatch.fnmatchcase(member, case["region_of"]) for member in group["members"]):
                region_name = group["region"]
                break
        if region_name is None:
            raise InputError(f"case {case['name']}: no group holds {case['region_of']}")
        if region_name not in self.design["regions"]:
            raise InputError(f"group region {region_name} is not in REGIONS")
        box = layout.box(self.design["regions"][region_name]["boxes"][0])
        self.out(f"Region {region_name}: ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}) um. Gates "
                 f"for the region are counted within reach of its box, with {pin_cap:.2f} fF at the end of the wire.")
        self.out()

        def anchor_point(spare, flop):
            if flop is not None:
                return layout.centres[flop]
            x, y = layout.centres[spare]
            return (min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3]))

        def anchors(anchor):
            if anchor == "region":
                return [("region", None)]
            if anchor.startswith("bits "):
                first, last = (int(value) for value in anchor[5:].split("-"))
                return [(f"bit {bit}", bits[bit]) for bit in range(first, last + 1)]
            bit = int(anchor.split()[1])
            return [(f"bit {bit}", bits[bit])]

        # Old D net of each bit whose gate goes in series
        series = set(case.get("series", []))
        old = {}
        for group, anchor in series:
            for label, flop in anchors(anchor):
                drop = (flop, "D") if self.args.first_leg == "rerouted" else None
                old[label] = self.net_state(self.d_net(flop), drop)

        def match(both_legs):
            result = {}
            for group in dict.fromkeys(need[0] for need in case["needs"]):
                slots = []
                candidates = {}
                for _, count, anchor in (need for need in case["needs"] if need[0] == group):
                    copies = 1 if anchor.startswith("bits ") else count
                    for label, flop in anchors(anchor):
                        for copy in range(copies):
                            slot = (anchor, label, flop, copy)
                            slots.append(slot)
                            found = [spare for spare in self.by_group[group]
                                     if self.in_reach(spare, anchor_point(spare, flop), pin_cap)]
                            if both_legs and (group, anchor) in series:
                                state = old[label]
                                found = [spare for spare in found if self.first_leg(state, spare)[1] <= state["limit"]]
                            found.sort(key=lambda spare: (manhattan(layout.centres[spare],
                                                                    anchor_point(spare, flop)), spare))
                            candidates[slot] = found
                result[group] = (slots, candidates, match_needs(slots, candidates))
            return result

        single = match(False)
        double = match(True)

        # Table of kinds, by the spare's own leg as release 1.4 counts it and by both legs
        single_passed = True
        rows = []
        failures = []
        for group, (slots, candidates, assignment) in single.items():
            _, double_candidates, double_assignment = double[group]
            for _, count, anchor in (need for need in case["needs"] if need[0] == group):
                anchor_slots = [slot for slot in slots if slot[0] == anchor]
                matched = [slot for slot in anchor_slots if slot in assignment]
                within = {spare for slot in anchor_slots for spare in candidates[slot]}
                both_within = {spare for slot in anchor_slots for spare in double_candidates[slot]}
                both_matched = [slot for slot in anchor_slots if slot in double_assignment]
                worst_slot = min(anchor_slots, key=lambda slot: (len(candidates[slot]), slot[1]))
                spare = assignment.get(worst_slot)
                if spare:
                    detail = f"{worst_slot[1]}: " + self.describe(spare, anchor_point(spare, worst_slot[2]), pin_cap)
                else:
                    detail = f"{worst_slot[1]}: none left within reach"
                ok = len(matched) == count
                both = [len(both_within), len(both_matched)] if (group, anchor) in series else ["-", "-"]
                rows.append([group, anchor, count, len(within), len(matched), *both, "pass" if ok else "FAIL",
                             detail])
                if not ok:
                    single_passed = False
                    lacking = sorted({slot[1] for slot in anchor_slots if slot not in assignment},
                                     key=lambda label: (len(label), label))
                    failures.append(f"FAIL  case {case['name']}: {group} for {anchor}, {len(matched)} of {count} "
                                    f"assigned within reach, none left for {', '.join(lacking[:6])}"
                                    f"{' and more' if len(lacking) > 6 else ''}")
        self.table(["kind", "for", "needed", "own leg within reach", "own leg assigned", "both legs within reach",
                    "both legs assigned", "own leg result", "worst target: spare, load, slew"], rows)

        # Clear-capable spares within reach of the region
        region_and2 = [spare for spare in self.by_group["and2"]
                       if self.in_reach(spare, anchor_point(spare, None), pin_cap)]
        enough = len(region_and2) >= case["region_and2"]
        self.out(f"Clear-capable spares (and2) within reach of region {region_name}: {len(region_and2)}, "
                 f"at least {case['region_and2']} needed: {'pass' if enough else 'FAIL'}")
        self.out()
        if not enough:
            single_passed = False
            failures.append(f"FAIL  case {case['name']}: {len(region_and2)} and2 within reach of region "
                            f"{region_name}, {case['region_and2']} needed")
        self.out(f"Rule of the spare's own leg alone, as release 1.4 counted it: {'pass' if single_passed else 'FAIL'}")
        self.out()
        passed = single_passed

        # Spares left for the first leg through a buffer
        taken = {spare for _, _, assignment in double.values() for spare in assignment.values()}
        free_buffers = [spare for spare in self.by_group["buffer"] if spare not in taken]
        verdicts = {}
        for group, anchor in sorted(series, key=lambda item: item[1]):
            slots, _, assignment = double[group]
            for slot in sorted((slot for slot in slots if slot[0] == anchor), key=lambda slot: int(slot[1][4:])):
                label, flop = slot[1], slot[2]
                if slot in assignment:
                    verdicts[label] = (group, flop, "direct", assignment[slot], None)
                    continue
                state = old[label]
                point = layout.centres[flop]
                gates = [spare for spare in self.by_group[group]
                         if spare not in taken and self.in_reach(spare, point, pin_cap)]
                buffers = [spare for spare in free_buffers
                           if spare not in taken and self.first_leg(state, spare)[1] <= state["limit"]]
                best = None
                for gate in gates:
                    gate_pin = input_cap(self.library[self.spares[gate]["master"]])
                    for buffer in buffers:
                        if not self.in_reach(buffer, layout.centres[gate], gate_pin):
                            continue
                        length = (self.first_leg(state, buffer)[0] + manhattan(layout.centres[buffer],
                                                                                layout.centres[gate])
                                  + manhattan(layout.centres[gate], point))
                        key = (length, gate, buffer)
                        if best is None or key < best:
                            best = key
                if best:
                    taken.update(best[1:])
                    verdicts[label] = (group, flop, "buffer", best[1], best[2])
                    continue

                # Show the free gate with the lightest first leg, or else the nearest gate of all
                if gates:
                    closest = min(gates, key=lambda spare: (self.first_leg(state, spare)[1], spare))
                else:
                    closest = self.nearest(self.by_group[group], point)
                if closest is None:
                    raise InputError(f"case {case['name']}: the layout has no {group} spare")
                verdict = "cut" if int(label[4:]) in self.args.cut_bits else "FAIL"
                verdicts[label] = (group, flop, verdict, closest, None)

        # Both legs of each bit
        if self.args.first_leg == "rerouted":
            first = "the load of its net rerouted without the flop's D pin, its wire the span of the driver, its " \
                    "other pins and the spare"
        else:
            first = "the load of its net as it stands, the flop's D pin included, and a new wire from the nearest " \
                    "pin of that net to the spare's input"
        self.out(f"Both legs of each bit at the slow corner, with an input slew of {self.args.input_slew:.2f} ns on "
                 f"every driver. Leg 1 is the bit's old D driver with {first}. Its length is the whole wire of "
                 f"that net. Leg 2 is the spare to the flop's D pin. A buffer spare may take leg 1 where no gate "
                 f"gives both legs, the shortest such path being taken.")
        self.out()
        rows = []
        lacking = []
        notes = []
        for label in sorted(verdicts, key=lambda label: int(label[4:])):
            group, flop, verdict, spare, buffer = verdicts[label]
            state = old[label]
            driver = state["driver"]
            point = layout.centres[flop]
            leg2 = self.second_leg(spare, point, pin_cap)
            if buffer:
                leg1 = self.first_leg(state, buffer)
                gate_pin = input_cap(self.library[self.spares[spare]["master"]])
                link_length = manhattan(layout.centres[buffer], layout.centres[spare])
                link_slew = self.slew_at(buffer, self.load_at(buffer, layout.centres[spare], gate_pin))
                through = [f"{buffer} ({self.kind_of(buffer)})", f"{link_length:.0f}", f"{link_slew:.3f}"]
            else:
                leg1 = self.first_leg(state, spare)
                through = ["-", "-", "-"]
            rows.append([label[4:], driver[0], driver[2].removeprefix(LIBRARY_PREFIX), f"{state['limit']:.1f}",
                         spare, self.kind_of(spare), spare_island(spare), f"{leg1[0]:.0f}", f"{leg1[1]:.1f}",
                         f"{leg1[2]:.3f}", *through, f"{leg2[0]:.0f}", f"{leg2[2]:.3f}", verdict])
            if verdict == "FAIL":
                over = leg1[1] - state["limit"]
                lacking.append(label[4:])
                if self.in_reach(spare, point, pin_cap):
                    shortfall = f"best free {group} {spare}, leg 1 {leg1[1]:.1f} fF against {state['limit']:.1f} fF, " \
                                f"{over:.1f} fF over"
                else:
                    shortfall = f"no free {group} within reach of the flop, nearest {spare} at {leg2[0]:.0f} um"
                failures.append(f"FAIL  case {case['name']}: bit {label[4:]} ({driver[2].removeprefix(LIBRARY_PREFIX)} "
                                f"{driver[0]}): nothing carries it, {shortfall}")
            if verdict != "direct":
                notes.append(f"Bit {label[4:]}: a cut one gate further up would start at {self.upstream(driver)}.")
        self.table(["bit", "old driver", "kind", "limit fF", "spare", "kind", "island", "leg 1 um", "leg 1 fF",
                    "leg 1 ns", "buffer", "buffer to spare um", "buffer leg ns", "leg 2 um", "leg 2 ns", "verdict"],
                   rows)
        counts = {verdict: sum(1 for entry in verdicts.values() if entry[2] == verdict)
                  for verdict in ("direct", "buffer", "cut", "FAIL")}
        self.out(f"Both legs: {counts['direct']} bits direct, {counts['buffer']} through a buffer, "
                 f"{counts['cut']} by a cut further up as given with --cut-bits, {counts['FAIL']} carried by nothing. "
                 f"A cut further up is not estimated here, and the nets of its edit are checked with --edit.")
        self.out()
        for note in notes:
            self.out(note)
        if notes:
            self.out()
        if lacking:
            passed = False
            failures.append(f"FAIL  case {case['name']}: both legs within the slew limit for no spare at bits "
                            f"{', '.join(lacking)}")
        for line in failures:
            self.out(line)
        self.out(f"Case {case['name']}: {'pass' if passed else 'FAIL'}")
        self.out()
        return passed

    def d_net(self, flop):
        net = self.pin_net.get((flop, "D"))
        if net is None:
            raise InputError(f"no net on {flop}/D")
        return net

    # Drivers of the old driver's inputs, where a cut one gate further up would start
    def upstream(self, driver):
        parts = []
        for pin, info in sorted(self.masters[driver[2]]["pins"].items()):
            if info["direction"] != "INPUT" or info["use"] in ("POWER", "GROUND"):
                continue
            net = self.pin_net.get((driver[0], pin))
            if net is None:
                parts.append(f"{pin} on no net")
                continue
            try:
                state = self.net_state(net)
            except InputError as error:
                parts.append(f"{pin} on {net} ({error})")
                continue
            source = state["driver"]
            parts.append(f"{pin} on {net} from {source[0]}/{source[1]} ({source[2].removeprefix(LIBRARY_PREFIX)}, "
                         f"{state['load']:.1f} of {state['limit']:.1f} fF)")
        return "; ".join(parts) or "no input"

    # Existing nets with a new branch to a spare input, each branch wired from the nearest pin of the net
    def branch_check(self, requests):
        branches = {}
        for request in requests:
            net, equals, target = request.partition("=")
            instance, _, pin = target.partition("/")
            if not equals or not net or not instance:
                raise InputError(f"--branch {request}: expected NET=INSTANCE or NET=INSTANCE/PIN")
            component = self.design["components"].get(instance)
            if component is None or instance not in self.layout.centres:
                raise InputError(f"--branch {request}: no placed instance {instance} in the DEF")
            cell = self.library.get(component["master"])
            if cell is None:
                raise InputError(f"--branch {request}: no Liberty cell for {component['master']}")
            capacitance = self.pin_cap(component["master"], pin) if pin else input_cap(cell)
            branches.setdefault(net, []).append((instance, pin or "input", capacitance))
        self.out(f"Existing nets with a new branch, at the slow corner with an input slew of "
                 f"{self.args.input_slew:.2f} ns on the driver. The load is that of the net as it stands and a wire "
                 f"from its nearest pin to each new input.")
        self.out()
        rows = []
        passed = True
        for net, targets in branches.items():
            state = self.net_state(net)
            driver = state["driver"]
            load = state["load"]
            added = 0.0
            for instance, _, capacitance in targets:
                length, load, _ = self.branch(dict(state, load=load), instance, capacitance)
                added += length
            slew = self.driver_slew(driver, load)
            ok = load <= state["limit"]
            passed = passed and ok
            rows.append([net, f"{driver[0]}/{driver[1]}", driver[2].removeprefix(LIBRARY_PREFIX),
                         f"{state['limit']:.1f}", ", ".join(f"{instance}/{pin}" for instance, pin, _ in targets),
                         f"{added:.0f}", f"{state['load']:.1f}", f"{load:.1f}", f"{slew:.3f}",
                         "pass" if ok else "FAIL"])
        self.table(["net", "driver", "kind", "limit fF", "new inputs", "new wire um", "load now fF", "load fF",
                    "slew ns", "result"], rows)
        for row in rows:
            if row[-1] == "FAIL":
                self.out(f"FAIL  branch {row[0]}: {row[7]} fF on {row[1]} ({row[2]}) against {row[3]} fF, "
                         f"slew {row[8]} ns")
        self.out(f"Branches: {'pass' if passed else 'FAIL'}")
        self.out()
        return passed

    # The clear as the edit made it: both legs of each changed flop D, from the nets in the DEF
    def edit_case(self, case, targets):
        changed = [row for row in self.edit if row["pin"] == "D" and row["instance"] in self.layout.centres
                   and row["instance"] in self.flop_names]
        covered = sum(1 for row in changed if row["instance"] in targets)
        self.out(f"The edit changes the D pin of {len(changed)} flops, {covered} of the {len(targets)} targets. "
                 f"Leg 1 is the net before, which the old driver now drives to the spare. Leg 2 is the net after, "
                 f"from the spare to the flop. Each net's wire is the span of its cells' centres.")
        self.out()
        if not changed:
            self.out(f"FAIL  case {case['name']}: the edit list changes no flop D pin")
            self.out(f"Case {case['name']}: FAIL")
            self.out()
            return False
        rows = []
        failures = []
        for row in sorted(changed, key=lambda row: row["instance"]):
            if "-" in (row["before"], row["after"]):
                failures.append(f"FAIL  case {case['name']}: {row['instance']}/D on line {row['line']} has no net "
                                f"before or after")
                continue
            # A bit cut one gate further up leaves its old driver open and its old net gone. Its
            # spares' inputs and outputs are nets of the edit, which the table of those nets checks.
            cut = [other for other in self.edit if other["before"] == row["before"] and other["after"] == "-"
                   and other["instance"] not in self.spares]
            if cut and row["before"] not in self.design["nets"]:
                try:
                    second = self.net_state(row["after"])
                except InputError as error:
                    failures.append(f"FAIL  case {case['name']}: {row['instance']}/D on line {row['line']}: {error}")
                    continue
                second["slew"] = self.driver_slew(second["driver"], second["load"])
                ok = second["load"] <= second["limit"] and second["driver"][0] in self.spares
                spare = second["driver"][0]
                rows.append([row["instance"], cut[0]["instance"], cut[0]["master"], "cut", spare,
                             second["driver"][2].removeprefix(LIBRARY_PREFIX), spare_island(spare) or "-", "-", "-",
                             "-", f"{second['length']:.0f}", f"{second['load']:.1f}", f"{second['slew']:.3f}",
                             "pass" if ok else "FAIL"])
                if not ok:
                    failures.append(f"FAIL  case {case['name']}: {row['instance']} leg 2 on {second['net']}, "
                                    f"{second['load']:.1f} fF against {second['limit']:.1f} fF, slew "
                                    f"{second['slew']:.3f} ns")
                continue
            try:
                first = self.net_state(row["before"])
                second = self.net_state(row["after"])
            except InputError as error:
                failures.append(f"FAIL  case {case['name']}: {row['instance']}/D on line {row['line']}: {error}")
                continue
            spare = second["driver"][0]
            verdicts = []
            for state in (first, second):
                state["slew"] = self.driver_slew(state["driver"], state["load"])
                verdicts.append(state["load"] <= state["limit"])
            if spare not in self.spares:
                failures.append(f"FAIL  case {case['name']}: {row['instance']}/D is driven by {spare}, not a spare")
            ok = all(verdicts) and spare in self.spares
            old_driver = first["driver"]
            rows.append([row["instance"], old_driver[0], old_driver[2].removeprefix(LIBRARY_PREFIX),
                         f"{first['limit']:.1f}", spare, second["driver"][2].removeprefix(LIBRARY_PREFIX),
                         spare_island(spare) or "-", f"{first['length']:.0f}", f"{first['load']:.1f}",
                         f"{first['slew']:.3f}", f"{second['length']:.0f}", f"{second['load']:.1f}",
                         f"{second['slew']:.3f}", "pass" if ok else "FAIL"])
            for name, state, verdict in (("leg 1", first, verdicts[0]), ("leg 2", second, verdicts[1])):
                if not verdict:
                    failures.append(f"FAIL  case {case['name']}: {row['instance']} {name} on {state['net']}, "
                                    f"{state['load']:.1f} fF against {state['limit']:.1f} fF, slew "
                                    f"{state['slew']:.3f} ns")
        self.table(["flop", "old driver", "kind", "limit fF", "spare", "kind", "island", "leg 1 um", "leg 1 fF",
                    "leg 1 ns", "leg 2 um", "leg 2 fF", "leg 2 ns", "result"], rows)
        for line in failures:
            self.out(line)
        passed = not failures
        self.out(f"Case {case['name']}: {'pass' if passed else 'FAIL'}")
        self.out()
        return passed

    # Load and slew of every net after of the edit, tie nets aside
    def edit_nets(self):
        nets = sorted({row["after"] for row in self.edit if row["after"] != "-"
                       and not re.fullmatch(r"spare_.+_(lo|hi)", row["after"])})
        self.out(f"Nets of the edit: {len(nets)} nets after, the island tie nets aside, at the slow corner with an "
                 f"input slew of {self.args.input_slew:.2f} ns on each driver.")
        self.out()
        rows = []
        broken = []
        for net in nets:
            try:
                state = self.net_state(net)
            except InputError as error:
                broken.append(f"FAIL  edit net {net}: {error}")
                continue
            driver = state["driver"]
            slew = self.driver_slew(driver, state["load"])
            rows.append([net, f"{driver[0]}/{driver[1]}", driver[2].removeprefix(LIBRARY_PREFIX), state["pins"],
                         f"{state['length']:.0f}", f"{state['load']:.1f}", f"{state['limit']:.1f}", f"{slew:.3f}",
                         "pass" if state["load"] <= state["limit"] else "FAIL"])
        self.table(["net", "driver", "kind", "pins", "span um", "load fF", "limit fF", "slew ns", "result"], rows)
        failing = [row for row in rows if row[-1] == "FAIL"]
        for row in failing:
            self.out(f"FAIL  edit net {row[0]}: {row[5]} fF on {row[1]} ({row[2]}) against {row[6]} fF, "
                     f"slew {row[7]} ns")
        for line in broken:
            self.out(line)
        passed = not failing and not broken
        self.out(f"Nets of the edit: {'pass' if passed else 'FAIL'}")
        self.out()
        return passed

    # Delay that the OR of the edit adds in front of the flop's D pin, against the slack. The OR is an
    # inverter on D and a nand2 with the inverted answer, both from one island, since an or2's falling
    # output alone takes most of the slack at the slow corner.
    def or_stage(self, case, flop):
        args, library, layout, design = self.args, self.library, self.layout, self.design
        point = layout.centres[flop]
        pin_cap = self.d_pin(flop)

        # Driver and other pins of the D net
        d_net = next((net for net, pins in design["nets"].items() if (flop, "D") in pins), None)
        if d_net is None:
            raise InputError(f"no net on {flop}/D")
        driver = None
        sinks = []
        for inst, pin in design["nets"][d_net]:
            if inst == "PIN":
                raise InputError(f"net {d_net} on {flop}/D holds a port, which the OR stage estimate does not model")
            master = design["components"][inst]["master"]
            direction = self.masters[master]["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driver = (inst, pin, master)
            elif (inst, pin) != (flop, "D"):
                sinks.append((inst, pin, master))
        if driver is None or driver[2] not in library:
            raise InputError(f"net {d_net} on {flop}/D has no driver with a Liberty cell")
        driver_cell = library[driver[2]]
        driver_point = layout.centres[driver[0]]
        sink_cap = sum(library[master]["pins"][pin]["capacitance"] for _, pin, master in sinks)
        others = [layout.centres[inst] for inst, _, _ in sinks]

        # Elmore delay in ns of a wire of a Manhattan length, with the detour in its r and c
        def elmore(length, load):
            return self.wire_res * length * (self.wire_cap * length / 2 + load) * 1e-6

        before_length = span([driver_point, point] + others)
        before_load = self.wire_cap * before_length + sink_cap + pin_cap
        before_delay = worst(driver_cell, driver[1], ("cell_rise", "cell_fall"), args.input_slew, before_load)
        before_wire = elmore(before_length, pin_cap)

        # Delay added by an inverter at inv_point and a nand2 at nand_point
        def added_delay(inverter, inv_point, nand, nand_point):
            in_length = span([driver_point, inv_point] + others)
            in_load = self.wire_cap * in_length + sink_cap + input_cap(inverter)
            driver_delay = worst(driver_cell, driver[1], ("cell_rise", "cell_fall"), args.input_slew, in_load)
            driver_slew = worst(driver_cell, driver[1], ("rise_transition", "fall_transition"), args.input_slew,
                                in_load)
            link = manhattan(inv_point, nand_point)
            link_load = self.wire_cap * link + input_cap(nand)
            pin = output_pins(inverter)[0]
            inv_delay = worst(inverter, pin, ("cell_rise", "cell_fall"), driver_slew, link_load)
            inv_slew = worst(inverter, pin, ("rise_transition", "fall_transition"), driver_slew, link_load)
            out_length = manhattan(nand_point, point)
            out_load = self.wire_cap * out_length + pin_cap
            nand_delay = worst(nand, output_pins(nand)[0], ("cell_rise", "cell_fall"), inv_slew, out_load)
            wire = (elmore(in_length, input_cap(inverter)) + elmore(link, input_cap(nand))
                    + elmore(out_length, pin_cap) - before_wire)
            return (driver_delay - before_delay + inv_delay + nand_delay + wire, driver_delay - before_delay,
                    inv_delay + nand_delay, wire, out_length, out_load)

        rows = []
        inverters = {}
        for spare in self.by_group["inverter"]:
            inverters.setdefault(spare_island(spare), []).append(spare)
        for nand_spare in self.by_group["nand2"]:
            if not self.in_reach(nand_spare, point, pin_cap):
                continue
            nand = library[self.spares[nand_spare]["master"]]
            for inv_spare in inverters.get(spare_island(nand_spare), []):
                inverter = library[self.spares[inv_spare]["master"]]
                added, driver_part, stages, wire, length, load = added_delay(
                    inverter, layout.centres[inv_spare], nand, layout.centres[nand_spare])
                rows.append((added, inv_spare, nand_spare, length, driver_part, stages, wire, load))
        rows.sort()

        # The decode of the answer stands in the same island
        def decode_short(nand_spare):
            island = spare_island(nand_spare)
            short = []
            for group, count in case["decode"]:
                have = sum(1 for spare in self.by_group[group] if spare_island(spare) == island and spare != nand_spare)
                if have < count:
                    short.append(f"{group} {have} of {count}")
            return short

        rows = [row for row in rows if not decode_short(row[2])] + \
               [row for row in rows if decode_short(row[2])]
        self.out(f"OR in front of {flop}/D, as an inverter on D and a nand2 of one island. Its net {d_net} is "
                 f"driven by {driver[0]}/{driver[1]} ({driver[2].removeprefix(LIBRARY_PREFIX)}) at "
                 f"{manhattan(driver_point, point):.0f} um. The added delay is the driver's change for the new load, "
                 f"the two gates' delays at their loads and slews, and the Elmore delay of the extra wire. Setup "
                 f"slack at the slow corner: {args.id_slack:+.3f} ns.")
        self.out()
        shown = [[inv_spare, nand_spare, f"{length:.0f}", f"{load:.1f}", f"{driver_part:+.3f}", f"{stages:.3f}",
                  f"{wire:+.4f}", f"{added:.3f}", "pass" if added < args.id_slack else "FAIL"]
                 for added, inv_spare, nand_spare, length, driver_part, stages, wire, load in rows[:6]]
        if shown:
            self.table(["inverter", "nand2", "to D um", "load fF", "driver ns", "gates ns", "wire ns", "added ns",
                        "result"], shown)

        # Added delay of each pair of kinds placed together at a distance from the flop
        distances = (0, 10, 25, 50, 75, 100, 150)
        rows_by_distance = []
        inverter_kinds = sorted({self.spares[spare]["master"] for spare in self.by_group["inverter"]})
        nand_kinds = sorted({self.spares[spare]["master"] for spare in self.by_group["nand2"]})
        for inverter_kind in inverter_kinds:
            for nand_kind in nand_kinds:
                row = [f"{inverter_kind.removeprefix(LIBRARY_PREFIX)}, {nand_kind.removeprefix(LIBRARY_PREFIX)}"]
                for distance in distances:
                    place = (point[0] + distance, point[1])
                    row.append(f"{added_delay(library[inverter_kind], place, library[nand_kind], place)[0]:.3f}")
                rows_by_distance.append(row)
        self.out("Added delay in ns of an inverter and a nand2 placed together at a distance from the flop:")
        self.out()
        self.table(["kinds"] + [f"{distance} um" for distance in distances], rows_by_distance)

        decode = ", ".join(f"{count} {group}" for group, count in case["decode"])
        passed = bool(rows) and rows[0][0] < args.id_slack and not decode_short(rows[0][2])
        if not rows:
            self.out(f"FAIL  case {case['name']}: no nand2 with an inverter of its island within reach of {flop}")
        elif decode_short(rows[0][2]):
            self.out(f"FAIL  case {case['name']}: no island within reach holds the pair and the decode ({decode}); "
                     f"{spare_island(rows[0][2])} has {', '.join(decode_short(rows[0][2]))}")
        elif not passed:
            self.out(f"FAIL  case {case['name']}: the best pair ({rows[0][1]}, {rows[0][2]}) adds {rows[0][0]:.3f} ns "
                     f"against a slack of {args.id_slack:+.3f} ns")
        else:
            self.out(f"The best pair ({rows[0][1]}, {rows[0][2]}) adds {rows[0][0]:.3f} ns and leaves "
                     f"{args.id_slack - rows[0][0]:+.3f} ns. Its island {spare_island(rows[0][2])} holds the "
                     f"decode ({decode}) too.")
        self.out()
        return passed

    # Nearest spare of each kind from a grid over the standard-cell area
    def grid(self):
        args, layout, design = self.args, self.layout, self.design
        scale = layout.scale
        rows_by_y = {}
        for x1, y, x2 in design["rows"]:
            rows_by_y.setdefault(y, []).append((x1 / scale, x2 / scale))
        if len(rows_by_y) < 2:
            raise InputError("DEF has fewer than two ROW lines")
        row_ys = sorted(rows_by_y)
        row_height = min(b - a for a, b in zip(row_ys, row_ys[1:])) / scale
        blocked = [layout.box(box) for box in design["hard_blockages"]]
        for name, component in design["components"].items():
            if component["master"].startswith(LIBRARY_PREFIX) or component["x"] is None:
                continue
            x, y = component["x"] / scale, component["y"] / scale
            width, height = self.masters[component["master"]]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocked.append((x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo))
        x0, y0, x1, y1 = (value / scale for value in design["die"])
        pitch = args.grid_pitch
        points = []
        y = y0 + pitch / 2
        while y < y1:
            index = bisect.bisect_right(row_ys, y * scale) - 1
            if index >= 0 and y < row_ys[index] / scale + row_height:
                segments = rows_by_y[row_ys[index]]
                x = x0 + pitch / 2
                while x < x1:
                    if any(a <= x < b for a, b in segments) and \
                            not any(bx1 <= x < bx2 and by1 <= y < by2 for bx1, by1, bx2, by2 in blocked):
                        points.append((x, y))
                    x += pitch
            y += pitch
        if not points:
            raise InputError("no grid point falls on the standard-cell rows")
        self.out(f"Grid over the standard-cell area: {len(points)} points at a {pitch:.0f} um pitch, on the rows less "
                 f"the SRAMs with a {args.halo:.0f} um halo and the hard keep-out. Informational.")
        self.out()
        rows = []
        for master in sorted(self.reach):
            centres = [layout.centres[spare] for spare in self.spares if self.spares[spare]["master"] == master]
            limit = self.reach_length(master)
            distances = [min(abs(point[0] - c[0]) + abs(point[1] - c[1]) for c in centres) for point in points]
            rows.append([master.removeprefix(LIBRARY_PREFIX), len(centres), f"{limit:.0f}", f"{max(distances):.0f}",
                         sum(1 for distance in distances if distance > limit)])
        self.table(["kind", "spares", "reach um", "farthest point um", "points beyond reach"], rows)


def write_list(path, spares, units, used=None):
    lines = [f"# Spare cells of kenora_ec, written by {GENERATOR}",
             "# instance kind island x_um y_um orientation" + (" use" if used is not None else "")]
    for name in sorted(spares):
        component = spares[name]
        line = f"{name} {component['master'].removeprefix(LIBRARY_PREFIX)} {spare_island(name)} " \
               f"{component['x'] / units:.3f} {component['y'] / units:.3f} {component['orient']}"
        if used is not None:
            line += " used" if name in used else " free"
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
