#!/usr/bin/env python3
# Netlist copy with one gate swapped

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--cell", default="sky130_fd_sc_hd__nand2_1")
parser.add_argument("--swap", default="sky130_fd_sc_hd__nor2_1")
parser.add_argument("--reads", default="u_ahb_regs.write_index",
                    help="start of the name of a net that the gate reads, such as a register of the RTL")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the first such gate that reads a net of that name, by either of its spellings,
# because synthesis may pick another bit of the register for the gate at each run
net = re.escape("\\" + args.reads) + r"[^\s)]*\s" + "|" + re.escape(args.reads) + r"[^\s)]*(?=[\s)])"
instance = re.compile(r"^\s*" + re.escape(args.cell) + r"\s+(\S+)\s*\(([^;]*?)\);", re.M)
for match in instance.finditer(text):
    if re.search(r"\.\w+\(\s*(?:" + net + r")\s*\)", match.group(2)):
        break
else:
    sys.exit(f"swap_gate: no {args.cell} reads {args.reads} in {args.netlist}")

# Swap the cell, which has the same pins
start = match.start() + match.group(0).index(args.cell)
with open(args.copy, "w") as copy:
    copy.write(text[:start] + args.swap + text[start + len(args.cell):])
print(f"swap_gate: {match.group(1)} ({args.cell}, reading {args.reads}) is now {args.swap} in {args.copy}")
