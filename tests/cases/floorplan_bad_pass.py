#!/usr/bin/env python3
"""Floorplan bad case: the history SRAM moved into the pass at the CE array's south-east corner"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF of a release 1.3 layout")
    parser.add_argument("output", help="copy with the history SRAM moved")
    parser.add_argument("--lef", required=True, help="SRAM LEF, for the macro's size")
    parser.add_argument("--macro", required=True, help="SRAM cell name")
    parser.add_argument("--ce-pattern", required=True, help="MACRO_CE_PATTERN")
    parser.add_argument("--history-pattern", required=True, help="MACRO_HISTORY_PATTERN")
    parser.add_argument("--channel", type=float, required=True, help="channel below the array in um")
    args = parser.parse_args()

    lef = open(args.lef).read()
    body = re.search(r"^MACRO %s(.*?)^END\s+%s" % (args.macro, args.macro), lef, re.M | re.S)
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups())

    text = open(args.placed).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.compile(r"^(\s*- (\S+) %s \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \) \S+)" % re.escape(args.macro), re.M)

    # Find the array's south-east corner and the history SRAM
    def matches(pattern, name):
        return re.fullmatch(pattern.replace("*", ".*"), name.replace("\\", "")) is not None

    ce = []
    history = []
    for match in place.finditer(text):
        name = match.group(2)
        if matches(args.ce_pattern, name):
            ce.append((int(match.group(3)) / units, int(match.group(4)) / units))
        elif matches(args.history_pattern, name):
            history.append(match)
    if len(ce) != 9 or len(history) != 1:
        print("floorplan_bad_pass: found %d CE and %d history SRAMs in %s, not 9 and 1" % (len(ce), len(history), args.placed))
        return 1
    ce_right = max(x for x, _y in ce) + width
    ce_bottom = min(y for _x, y in ce)

    # Line the history SRAM's east edge up with the array's and put its top one channel below it
    x = round((ce_right - width) * units)
    y = round((ce_bottom - args.channel - height) * units)
    match = history[0]
    moved = "%s%d %d%s" % (match.group(1), x, y, match.group(5))
    text = text[:match.start()] + moved + text[match.end():]
    with open(args.output, "w") as file:
        file.write(text)
    print("floorplan_bad_pass: %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, under the array's south-east corner "
          "at (%.2f, %.2f) um" % (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                   x / units, y / units, ce_right, ce_bottom))
    return 0


if __name__ == "__main__":
    sys.exit(main())
