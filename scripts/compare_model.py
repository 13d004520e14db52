#!/usr/bin/env python3
"""Port arcs of a hand-off Liberty model against the block's own timing of the same ports."""

import argparse
import re
import sys


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children); attributes keep their raw value text."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', text)
    position = 0

    def group():
        nonlocal position
        stack = [("root", [], {}, [])]
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                finished = stack.pop()
                stack[-1][3].append(finished)
                continue
            name = token
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                end = tokens.index(";", position)
                stack[-1][2][name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif following == "(":
                end = tokens.index(")", position)
                arguments = [value.strip('"').rstrip(",") for value in tokens[position + 2:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    stack.append((name, arguments, {}, []))
                else:
                    stack[-1][2].setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise SystemExit("compare-model: cannot read %s near '%s'" % (path, " ".join(tokens[position:position + 6])))
        if len(stack) != 1:
            raise SystemExit("compare-model: %s ends inside a group" % path)
        return stack[0]

    return group()


def children(node, kind):
    return [child for child in node[3] if child[0] == kind]


def find_pins(library):
    pins = {}
    templates = {}
    for lib in children(library, "library"):
        for template in children(lib, "lu_table_template"):
            templates[template[1][0]] = template
        for cell in children(lib, "cell"):
            for pin in children(cell, "pin"):
                pins[pin[1][0]] = pin
            for bus in children(cell, "bus"):
                for pin in children(bus, "pin"):
                    pins[pin[1][0]] = pin
    return pins, templates


def numbers(values):
    return [float(value) for value in values if value.strip()]


def lookup(table, templates, point):
    """Value of a table at the given variable values, linear between and beyond its indices."""
    rows = [numbers(row.split(",")) for row in table[2]["values"][0]]
    template = templates.get(table[1][0]) if table[1] else None
    if template is None:
        return rows[0][0]
    variables = [template[2][key] for key in ("variable_1", "variable_2") if key in template[2]]
    indices = []
    for key in ("index_1", "index_2")[:len(variables)]:
        source = table[2].get(key) or template[2].get(key)
        indices.append(numbers(source[0][0].split(",")))

    def interpolate(index, values, at):
        if len(index) == 1:
            return values[0]
        for i in range(len(index) - 1):
            if at <= index[i + 1] or i == len(index) - 2:
                share = (at - index[i]) / (index[i + 1] - index[i])
                return values[i] + share * (values[i + 1] - values[i])

    wanted = [point[name] for name in variables]
    if len(variables) == 1:
        return interpolate(indices[0], rows[0], wanted[0])
    column = [interpolate(indices[1], row, wanted[1]) for row in rows]
    return interpolate(indices[0], column, wanted[0])


def model_value(pin, templates, clock, kind, edge, load):
    """The model's setup or hold constraint against a clock, or its late or early delay, for one data edge."""
    wanted = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling"),
              "late": ("rising_edge", "falling_edge"), "early": ("rising_edge", "falling_edge")}[kind]
    table_name = {"rise": "rise_constraint", "fall": "fall_constraint"}[edge] if kind in ("setup", "hold") \
        else {"rise": "cell_rise", "fall": "cell_fall"}[edge]
    # The output's own capacitance counts into the load that its tables take
    own = float(pin[2].get("%s_capacitance" % edge, pin[2].get("capacitance", "0")))
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load + own}
    found = []
    for timing in children(pin, "timing"):
        if timing[2].get("timing_type") not in wanted or timing[2].get("related_pin") != clock:
            continue
        if kind in ("late", "early") and (("sdf_cond" in timing[2]) != (kind == "early")):
            continue
        for table in children(timing, table_name):
            found.append(lookup(table, templates, point))
    if not found:
        return None
    return max(found) if kind in ("setup", "late") else min(found)


def block_paths(path):
    """Figures of each reported path: the port's arrival, the capture edge and the slack."""
    sections = {}
    joins = []
    name = None
    for line in open(path):
        header = re.match(r"=== (\S+) (from|to) (rise|fall) (max|min)$", line.strip())
        if header:
            name = header.groups()
            sections[name] = []
            continue
        if re.match(r"=== ports (into|from) \S+$", line.strip()):
            name = None
            joins.append("")
            continue
        if name:
            sections[name].append(line.rstrip("\n"))
        elif joins:
            joins[-1] += line

    # Launch and capture clock of each path between a port and a register
    crossings = []
    count = 0
    for text in joins:
        for match in re.finditer(r"Startpoint: (\S+)(.*?)Endpoint: (\S+)(.*?)Path Group", text, re.S):
            start, start_text, end, end_text = match.groups()
            launch = re.search(r"clocked by (\S+?)'?\)", start_text)
            capture = re.search(r"(?:clocked by|against \S+ clock) (\S+?)'?\)", end_text)
            count += 1
            if launch and capture and launch.group(1) != capture.group(1):
                crossings.append("%s (%s) to %s (%s)" % (start, launch.group(1), end, capture.group(1)))
    if not count:
        raise SystemExit("compare-model: no path between a port and a register in %s" % path)

    figures = {}
    for (port, side, edge, delay), lines in sections.items():
        text = "\n".join(lines)
        if "No paths found" in text:
            figures[(port, edge, delay)] = {"side": side, "path": False}
            continue
        times = [(float(match.group(1)), match.group(2)) for match in
                 re.finditer(r"^\s*(?:-?[\d.]+\s+)?(-?[\d.]+)\s+(?:[\^v] )?(.*)$", text, re.M)]
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M)
        if not slack or not arrival:
            raise SystemExit("compare-model: no slack or arrival for %s %s %s in %s" % (port, edge, delay, path))
        port_time = [time for time, label in times if label == "%s (%s)" % (port, "in" if side == "from" else "out")]
        edges = [time for time, label in times if re.match(r"clock \S+ \((rise|fall) edge\)$", label)]
        clocks = re.findall(r"^\s*\S+\s+\S+\s+clock (\S+) \((?:rise|fall) edge\)$", text, re.M)
        against = re.search(r"against rising-edge clock (\S+)\)", text)
        bound = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+max_delay$", text, re.M)
        figures[(port, edge, delay)] = {
            "side": side, "path": True, "slack": float(slack.group(1)), "arrival": float(arrival.group(1)),
            "port": port_time[0] if port_time else None, "launch": edges[0] if edges else 0.0,
            "capture": edges[-1] if len(edges) > 1 else None, "max_delay": bool(bound),
            "clock": clocks[-1].rstrip("'") if clocks else against.group(1) if against else None}
        if port_time == [] or (figures[(port, edge, delay)]["capture"] is None and not bound and side == "from"):
            raise SystemExit("compare-model: cannot read the path of %s %s %s in %s" % (port, edge, delay, path))
    return figures, count, crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="hand-off Liberty model")
    parser.add_argument("--paths", required=True, help="path reports of the compared ports")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of the model and of the block timing")
    args = parser.parse_args()

    # Take the output load of the constraints, which the model's delays are read at
    commands = re.sub(r"\\\n", " ", open(args.sdc).read())
    loads = re.findall(r"^\s*set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[all_outputs\]", commands, re.M)
    if len(loads) != 1:
        raise SystemExit("compare-model: %s sets %d loads on all outputs, not one" % (args.sdc, len(loads)))
    load = float(loads[0])

    print("compare-model: reading %s" % args.liberty, file=sys.stderr, flush=True)
    pins, templates = find_pins(parse_liberty(args.liberty))
    figures, count, crossings = block_paths(args.paths)

    print("%-14s %-6s %-5s %10s %10s %10s   %s" % ("Port", "Check", "Edge", "Model", "Block", "Model-Block", args.corner))
    for (port, edge, delay), item in figures.items():
        if port not in pins:
            raise SystemExit("compare-model: %s has no pin %s" % (args.liberty, port))
        kind = {("from", "max"): "setup", ("from", "min"): "hold", ("to", "max"): "late", ("to", "min"): "early"}[
            (item["side"], delay)]
        model = None
        block = None
        note = ""
        if not item["path"]:
            note = "no timed path in the block"
        elif item["max_delay"]:
            model = model_value(pins[port], templates, item["clock"], kind, edge, load)
            note = "bounded by a max delay in the block, %.3f ns from the port to spare" % item["slack"]
        else:
            model = model_value(pins[port], templates, item["clock"], kind, edge, load)
            if kind == "setup":
                block = item["capture"] - item["port"] - item["slack"]
            elif kind == "hold":
                block = item["port"] - item["slack"] - item["capture"]
            else:
                block = item["arrival"] - item["launch"]
        difference = "%.3f" % (model - block) if model is not None and block is not None else "-"
        print("%-14s %-6s %-5s %10s %10s %10s   %s" % (
            port, kind, edge, "%.3f" % model if model is not None else "-",
            "%.3f" % block if block is not None else "-", difference, note))

    # The model writer leaves out exceptions with -to or -through, so count the port paths they cover
    exceptions = [line for line in commands.splitlines()
                  if re.match(r"\s*set_(false_path|multicycle_path|max_delay|min_delay)\b", line)
                  and re.search(r"\s-(to|through|rise_to|fall_to|rise_through|fall_through)\b", line)]
    print()
    print("Exceptions with -to or -through in %s: %d" % (args.sdc, len(exceptions)))
    print("Paths between a port and a register: %d, between different clocks: %d" % (count, len(crossings)))
    for crossing in crossings[:20]:
        print("  " + crossing)


if __name__ == "__main__":
    main()
