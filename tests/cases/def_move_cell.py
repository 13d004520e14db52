#!/usr/bin/env python3
# Copy of a DEF with one placed cell moved by a site

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = None
with open(source) as reader, open(target, "w") as writer:
    in_components = False
    for line in reader:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and moved is None:
            match = re.match(r"(\s*- (\S+) \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)", line)
            if match and not match.group(2).startswith(("FILLER", "TAP", "PHY")):
                moved = match.group(2)
                line = f"{match.group(1)}{int(match.group(3)) + 460}{match.group(4)}\n"
        writer.write(line)
if moved is None:
    sys.exit(f"def_move_cell: no placed cell found in {source}")
print(f"def_move_cell: {moved} moved by 0.46 um in {target}")
