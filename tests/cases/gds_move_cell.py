#!/usr/bin/env python3
# Standard cell moved by one site

import argparse
import os
import re
import sys

import klayout.db as db

GENERATOR = "tests/cases/gds_move_cell.py"
LIBRARY_PREFIX = "sky130_fd_sc_hd__"
NOT_LOGIC = re.compile(r"(fill|decap|tapvpwrvgnd|diode|conb)_\d+$")

# GDS property that carries the instance name in the flow's layout
NAME_PROPERTY = 1


def fail(message):
    sys.exit("gds-move-cell: " + message)


def say(message):
    print("gds-move-cell: " + message, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one standard cell of the top cell moved in x")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--instance", help="instance name; by default the logic cell nearest the die centre")
    parser.add_argument("--dx", type=float, default=0.46, help="move in um, one site of the library by default")
    args = parser.parse_args()

    # Refuse to write over the input, also through a link
    if os.path.realpath(args.gds_in) == os.path.realpath(args.gds_out):
        fail("the output is the input")
    if not os.path.isfile(args.gds_in):
        fail(f"{args.gds_in} is missing")

    say(f"reading {args.gds_in}")
    layout = db.Layout()
    try:
        layout.read(args.gds_in)
    except RuntimeError as error:
        fail(f"{args.gds_in} cannot be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds_in} has {len(tops)} top cells, not one")
    top = tops[0]

    # Pick the instance
    centre = top.bbox().center()
    chosen = None
    chosen_distance = None
    for instance in top.each_inst():
        master = instance.cell.name
        if not master.startswith(LIBRARY_PREFIX) or instance.is_regular_array():
            continue
        name = instance.property(NAME_PROPERTY)
        if args.instance:
            if name == args.instance:
                chosen = instance
                break
            continue
        if NOT_LOGIC.search(master):
            continue
        distance = instance.bbox().center().distance(centre)
        if chosen is None or distance < chosen_distance:
            chosen, chosen_distance = instance, distance
    if chosen is None:
        fail(f"no standard cell instance {args.instance or 'of a logic master'} in {top.name}")

    # Move it
    name = chosen.property(NAME_PROPERTY) or "without a name"
    step = int(round(args.dx / layout.dbu))
    if step == 0:
        fail(f"a move of {args.dx} um is zero in the database unit")
    old = chosen.dtrans.disp
    chosen.trans = db.Trans(step, 0) * chosen.trans
    new = chosen.dtrans.disp
    say(f"moved {name} ({chosen.cell.name}) from ({old.x:g}, {old.y:g}) to ({new.x:g}, {new.y:g}) um")

    # Write the copy, named by its generator in the library name
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = GENERATOR
    options.gds2_write_timestamps = False
    layout.write(args.gds_out + ".new", options)
    os.replace(args.gds_out + ".new", args.gds_out)
    say(f"wrote {args.gds_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
