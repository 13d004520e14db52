#!/usr/bin/env python3
# Spare report test layouts

import argparse
import fnmatch
import os
import re
import sys

GENERATOR = "tests/cases/spare_bad_legs.py"
ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46


def say(text):
    print(f"spare-bad-legs: {text}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def island_of(name):
    match = re.fullmatch(r"spare_(.+)_(\d+)", name)
    return match.group(1) if match else None


def read_edit(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split("\t")]
            if len(fields) != 6 or not all(fields):
                raise SystemExit(f"spare-bad-legs: {path}:{number}: expected six tab-separated fields")
            rows.append(dict(zip(("instance", "master", "island", "pin", "before", "after"), fields)))
    if not rows:
        raise SystemExit(f"spare-bad-legs: {path} holds no rows")
    return rows


def component_places(lines, units):
    """Place in um of every component, and the line that holds it."""
    places = {}
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            return places
        elif inside and words[0] == "-":
            placed = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if placed:
                places[unescape(words[1])] = (int(placed.group(1)) / units, int(placed.group(2)) / units, index,
                                              words[1])
    raise SystemExit("spare-bad-legs: the DEF has no complete COMPONENTS section")


# Islands near the targets moved away from them, so that a spare's own leg to a flop still reaches while
# the old driver beside the flop can no longer drive out to it
def move_islands(lines, units, pattern, distance):
    places = component_places(lines, units)
    targets = [place[:2] for name, place in places.items() if fnmatch.fnmatchcase(name, pattern)]
    if not targets:
        raise SystemExit(f"spare-bad-legs: no component matches {pattern}")
    centre = (sum(x for x, _ in targets) / len(targets), sum(y for _, y in targets) / len(targets))
    islands = {}
    for name, place in places.items():
        if island_of(name):
            islands.setdefault(island_of(name), []).append(name)

    def nearest(cells, dx, dy):
        return min(abs(places[cell][0] + dx - x) + abs(places[cell][1] + dy - y) for cell in cells for x, y in targets)

    moved = 0
    for island, cells in sorted(islands.items()):
        if nearest(cells, 0, 0) >= distance:
            continue
        x = sum(places[cell][0] for cell in cells) / len(cells) - centre[0]
        y = sum(places[cell][1] for cell in cells) / len(cells) - centre[1]

        # Step two rows or ten sites at a time, so that the orientation of each row still fits
        if abs(y) >= abs(x):
            step = (0.0, 2 * ROW_HEIGHT if y >= 0 else -2 * ROW_HEIGHT)
        else:
            step = (10 * SITE_WIDTH if x >= 0 else -10 * SITE_WIDTH, 0.0)
        count = 1
        while nearest(cells, step[0] * count, step[1] * count) < distance:
            count += 1
        dx, dy = round(step[0] * count * units), round(step[1] * count * units)
        for cell in cells:
            index = places[cell][2]
            lines[index] = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  lambda match: f"( {int(match.group(1)) + dx} {int(match.group(2)) + dy} )",
                                  lines[index], count=1)
        say(f"moved island {island} ({len(cells)} cells) by ({dx / units:.1f}, {dy / units:.1f}) um")
        moved += 1
    if moved == 0:
        raise SystemExit(f"spare-bad-legs: no island lies within {distance:.0f} um of {pattern}")


# Connections of an edit list applied to the NETS section, with the old wires left as they are
def apply_to_def(lines, rows):
    raw = {name: place[3] for name, place in component_places(lines, 1.0).items()}
    leaving = {}
    joining = {}
    for row in rows:
        if row["instance"] not in raw:
            raise SystemExit(f"spare-bad-legs: {row['instance']} is not in the DEF")
        connection = (row["instance"], row["pin"])
        if row["before"] != "-":
            leaving.setdefault(row["before"], set()).add(connection)
        if row["after"] != "-":
            joining.setdefault(row["after"], []).append(connection)
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise SystemExit("spare-bad-legs: the DEF has no NETS section")
    found = set()
    index = start + 1
    while index < end:
        words = lines[index].split()
        if words[:1] != ["-"] or len(words) < 2:
            index += 1
            continue

        # Gather the connections, which stand before the first '+' or the closing ';'
        last = index
        while "+" not in lines[last] and not lines[last].rstrip().endswith(";"):
            last += 1
        net = unescape(words[1])
        if net not in leaving and net not in joining:
            index = last + 1
            continue
        text = " ".join(line.strip() for line in lines[index:last + 1])
        head, plus, tail = text.partition("+")
        closing = ""
        if not plus:
            head, closing = head.rstrip().rstrip(";"), ";"
        for instance, pin in leaving.get(net, ()):
            head, removed = re.subn(r"\(\s*" + re.escape(raw[instance]) + r"\s+" + re.escape(pin) + r"\s*\)", "", head)
            if removed != 1:
                raise SystemExit(f"spare-bad-legs: net {net} does not hold {instance}/{pin}")
        if net in joining:
            found.add(net)
            head += " " + " ".join(f"( {raw[instance]} {pin} )" for instance, pin in joining[net])
        joined = " ".join(head.split()) + " " + (plus + tail if plus else closing)
        lines[index:last + 1] = ["    " + joined.rstrip() + "\n"]
        end -= last - index
        index += 1
    new = [net for net in joining if net not in found]
    for net in new:
        pins = " ".join(f"( {raw[instance]} {pin} )" for instance, pin in joining[net])
        lines.insert(end, f"    - {net} {pins} + USE SIGNAL ;\n")
    count = int(lines[start].split()[1]) + len(new)
    lines[start] = f"NETS {count} ;\n"
    say(f"applied {len(rows)} changed pins to the DEF, {len(new)} new nets")


def apply_to_netlist(text, rows):
    for row in rows:
        name = row["instance"]
        spelled = ("\\" + name + " ") if re.search(r"[^\w$]", name) else name
        match = re.search(r"^\s*\w+\s+" + re.escape(spelled) + r"\s*\((.*?)\);", text, re.M | re.S)
        if match is None:
            raise SystemExit(f"spare-bad-legs: {name} is not in the netlist")
        after = row["after"]
        net = "" if after == "-" else (("\\" + after + " ") if re.search(r"[^\w$]", after) else after)
        ports = match.group(1)
        pin = re.compile(r"\.(" + re.escape(row["pin"]) + r")\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        if pin.search(ports):
            ports = pin.sub(lambda found: f".{found.group(1)}({net})", ports, count=1)
        else:
            ports = ports.rstrip() + f",\n    .{row['pin']}({net})"
        text = text[:match.start(1)] + ports + text[match.end(1):]
    declared = {escaped or plain for escaped, plain in re.findall(r"^\s*wire\s+(?:\\(\S+)\s|([\w$]+))", text, re.M)}
    new = sorted({row["after"] for row in rows if row["after"] != "-"} - declared)
    header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.M | re.S)
    declarations = "".join(f" wire {net};\n" for net in new)
    say(f"applied {len(rows)} changed pins to the netlist, {len(new)} new wires")
    return text[:header.end()] + declarations + text[header.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy a layout's DEF and netlist with islands moved or an edit applied")
    parser.add_argument("def_in")
    parser.add_argument("netlist_in")
    parser.add_argument("def_out")
    parser.add_argument("netlist_out")
    parser.add_argument("--targets", default="u_dsp_regs.clip_count_q[[]*", help="flops the islands move away from")
    parser.add_argument("--distance", type=float, help="um, every island at least this far from every target")
    parser.add_argument("--edit", help="edit list whose connections are applied")
    args = parser.parse_args()
    if (args.distance is None) == (args.edit is None):
        parser.error("give --distance or --edit")

    # Refuse an output that is one of the inputs, also through a link
    inputs = {os.path.realpath(path) for path in (args.def_in, args.netlist_in)}
    if any(os.path.realpath(path) in inputs for path in (args.def_out, args.netlist_out)):
        raise SystemExit("spare-bad-legs: an output is one of the inputs")

    with open(args.def_in) as handle:
        lines = handle.readlines()
    units = next((float(line.split()[3]) for line in lines[:200] if line.startswith("UNITS ")), None)
    if units is None:
        raise SystemExit(f"spare-bad-legs: {args.def_in} has no UNITS line")
    with open(args.netlist_in) as handle:
        netlist = handle.read()

    if args.distance is not None:
        move_islands(lines, units, args.targets, args.distance)
        note = f"islands moved at least {args.distance:.0f} um from {args.targets}"
    else:
        rows = read_edit(args.edit)
        apply_to_def(lines, rows)
        netlist = apply_to_netlist(netlist, rows)
        note = f"connections of {args.edit} applied"

    # Mark the copies as generated
    lines.insert(1, f"# Written by {GENERATOR}: {note}\n")
    with open(args.def_out, "w") as handle:
        handle.writelines(lines)
    with open(args.netlist_out, "w") as handle:
        handle.write(f"// Written by {GENERATOR}: {note}\n" + netlist)
    say(f"wrote {args.def_out} and {args.netlist_out}")


if __name__ == "__main__":
    sys.exit(main())
