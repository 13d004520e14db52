#!/usr/bin/env python3
# Netlist copy without some outputs

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the top module's header and body
header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"remove_outputs: no module {args.top} in {args.netlist}")
end = text.find("endmodule", header.end())

# Drop the ports from the header
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"remove_outputs: {args.top} has no port {', '.join(missing)}")
kept = [name for name in names if name not in args.port]
new_header = f"module {args.top} ({', '.join(kept)});"

# Declare them as plain wires, which keeps the nets that drove them
body = text[header.end():end]
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body)
    if count != 1:
        sys.exit(f"remove_outputs: {port} is not declared once as an output of {args.top}")

with open(args.copy, "w") as copy:
    copy.write(text[:header.start()] + new_header + body + text[end:])
print(f"remove_outputs: {args.copy} written without {', '.join(args.port)}")
