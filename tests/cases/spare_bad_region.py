#!/usr/bin/env python3
# Spare islands of one region removed

import argparse
import fnmatch
import os
import re
import sys

GENERATOR = "tests/cases/spare_bad_region.py"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def island_of(name):
    match = re.fullmatch(r"spare_(.+)_(\d+)", name)
    return match.group(1) if match else None


def survey(path, unit_pattern):
    """Find the spare cells, their islands' centres, the spare nets and the box of the unit's region."""
    cells = {}
    regions = {}
    region_of_unit = None
    nets = set()
    units = None
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("spare_"):
                placed = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not placed:
                    raise SystemExit(f"spare-bad-region: {words[1]} is not placed")
                cells[words[1]] = (int(placed.group(1)), int(placed.group(2)))
            elif section == "REGIONS" and words[0] == "-":
                values = [int(value) for value in re.findall(r"-?\d+", line.split(None, 2)[2].split("+")[0])]
                regions[unescape(words[1])] = values[:4]
            elif section == "GROUPS":
                statement += " " + line.strip()
                if line.rstrip().endswith(";"):
                    head, _, tail = statement.partition("+")
                    members = [unescape(name) for name in head.split()[2:]]
                    region = re.search(r"REGION\s+(\S+)", tail)
                    if region and region_of_unit is None and \
                            any(fnmatch.fnmatchcase(member, unit_pattern) for member in members):
                        region_of_unit = unescape(region.group(1))
                    statement = ""
            elif section == "NETS" and words[0] == "-" and words[1].startswith("spare_"):
                nets.add(words[1])
    if units is None or not cells:
        raise SystemExit(f"spare-bad-region: {path} has no UNITS or no spare cells")
    box = regions.get(region_of_unit) if region_of_unit else None
    return units, cells, nets, box, region_of_unit


def main():
    parser = argparse.ArgumentParser(description="Copy a layout's DEF and netlist with the spare islands of a box removed")
    parser.add_argument("def_in")
    parser.add_argument("netlist_in")
    parser.add_argument("def_out")
    parser.add_argument("netlist_out")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="box in um; by default the region of the unit's group grown by --margin")
    parser.add_argument("--unit", default="u_dsp_regs.*", help="cells whose group's region sets the default box")
    parser.add_argument("--margin", type=float, default=400.0, help="um")
    args = parser.parse_args()

    # Refuse an output that is one of the inputs, also through a link, since the copy would
    # truncate the layout it reads
    inputs = {os.path.realpath(args.def_in), os.path.realpath(args.netlist_in)}
    if {os.path.realpath(args.def_out), os.path.realpath(args.netlist_out)} & inputs:
        raise SystemExit("spare-bad-region: an output is one of the inputs")

    print(f"spare-bad-region: reading {args.def_in}", flush=True)
    units, cells, nets, region_box, region_name = survey(args.def_in, args.unit)
    if args.box:
        box = args.box
    elif region_box:
        box = [region_box[0] / units - args.margin, region_box[1] / units - args.margin,
               region_box[2] / units + args.margin, region_box[3] / units + args.margin]
        print(f"spare-bad-region: region {region_name} of {args.unit} grown by {args.margin:.0f} um", flush=True)
    else:
        raise SystemExit(f"spare-bad-region: no group region holds {args.unit}; give --box")

    # Islands whose centre lies in the box go whole, so that no island is left without its tie cell
    islands = {}
    for name, (x, y) in cells.items():
        islands.setdefault(island_of(name), []).append((x / units, y / units))
    removed_islands = set()
    for island, places in islands.items():
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            removed_islands.add(island)
    if not removed_islands:
        raise SystemExit(f"spare-bad-region: no island lies in ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, "
                         f"{box[3]:.0f}) um")
    removed = {name for name in cells if island_of(name) in removed_islands}
    dropped_nets = {net for net in nets if re.sub(r"^spare_|_(lo|hi)$", "", net) in removed_islands}
    print(f"spare-bad-region: removing {len(removed_islands)} islands ({len(removed)} cells, {len(dropped_nets)} tie "
          f"nets) in ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}) um: "
          f"{' '.join(sorted(removed_islands))}", flush=True)

    # Copy the DEF without them
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    section = None
    skipping = False
    in_connections = False
    with open(args.def_in) as source, open(args.def_out + ".new", "w") as target:
        target.write(f"# generated-by: {GENERATOR} from {args.def_in}\n")
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
                section = words[0]
                count = int(words[1]) - (len(removed) if section == "COMPONENTS" else len(dropped_nets))
                target.write(f"{section} {count} ;\n")
                continue
            if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            elif section == "COMPONENTS" and words and words[0] == "-" and words[1] in removed:
                continue
            elif section == "NETS":
                if words and words[0] == "-":
                    skipping = words[1] in dropped_nets
                    in_connections = True
                if skipping:
                    if line.rstrip().endswith(";"):
                        skipping = False
                    continue
                if in_connections:
                    head, plus, tail = line.partition("+")
                    kept = connection.sub(lambda match: "" if match.group(1) in removed else match.group(0), head)
                    line = kept + plus + tail
                    if plus:
                        in_connections = False
                if line.rstrip().endswith(";"):
                    in_connections = False
            target.write(line)

    os.replace(args.def_out + ".new", args.def_out)

    # Copy the netlist without them
    with open(args.netlist_in) as source:
        text = source.read()
    instance = re.compile(r"^\s*\S+\s+(spare_\S+)\s*\(.*?\);\n", re.M | re.S)
    text = instance.sub(lambda match: "" if match.group(1) in removed else match.group(0), text)
    wire = re.compile(r"^\s*wire\s+(spare_\S+)\s*;\n", re.M)
    text = wire.sub(lambda match: "" if match.group(1) in dropped_nets else match.group(0), text)
    left = sorted(set(re.findall(r"\bspare_\w+", text)) & (removed | dropped_nets))
    if left:
        raise SystemExit(f"spare-bad-region: {len(left)} removed cells or nets still in the netlist, such as {left[0]}")
    with open(args.netlist_out + ".new", "w") as target:
        target.write(f"// generated-by: {GENERATOR} from {args.netlist_in}\n")
        target.write(text)
    os.replace(args.netlist_out + ".new", args.netlist_out)
    print(f"spare-bad-region: wrote {args.def_out} and {args.netlist_out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
