#!/usr/bin/env python3
# Flow against sign-off slack

import argparse
import json
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+\d+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(\S+) -> (\S+)$")
HEADER = re.compile(r"^(Setup|Hold) paths at (\S+), func mode")
KINDS = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}


def fail(message):
    print(f"timing-correlation: FAIL: {message}")
    sys.exit(1)


def read_flow(path):
    """Paths of the flow's worst-path report as (clock, start, end, slack)."""
    if not path.is_file():
        fail(f"no flow report {path}")
    lines = path.read_text().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        fail(f"{path}: no title line")
    check = header.group(1).lower()
    clock = None
    paths = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.split() == ["slack", "levels", "cell", "wire", "start", "->", "end"]:
            continue
        row = ROW.match(line)
        if row:
            if clock is None:
                fail(f"{path}:{number}: path before any clock")
            paths.append((clock, row.group(2), row.group(3), float(row.group(1))))
        elif re.fullmatch(r"\w+", line):
            clock = line
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not paths:
        fail(f"{path}: no paths")
    return check, paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_signoff(folder, mode, corner, check):
    """Worst sign-off slack of each (start, end) pair of one check, with the report's own figure."""
    report = folder / "report.json"
    table = folder / "timing" / mode / corner / "sta.tsv"
    for path in (report, table):
        if not path.is_file():
            fail(f"no sign-off file {path}")
    try:
        figures = json.loads(report.read_text())["figures"]
        figure = figures[f"{check}_slack_{mode}_{corner}_ns"]
    except (ValueError, KeyError) as error:
        fail(f"{report}: no {check} figure for {mode} at {corner} ({error})")

    text = table.read_text()
    if not text.endswith("\n"):
        fail(f"{table}: truncated, no end of line after the last row")
    delay = "max" if check == "setup" else "min"
    slacks = {}
    ends = {}
    worst = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            fail(f"{table}:{number}: cannot parse '{line}'")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{table}:{number}: no slack in '{line}'")
        if fields[1] != delay:
            continue
        worst = slack if worst is None else min(worst, slack)
        if fields[2] in KINDS[check]:
            key = (instance(fields[6]), instance(fields[5]))
            slacks[key] = min(slacks.get(key, slack), slack)
            ends[key[1]] = min(ends.get(key[1], (slack, key[0])), (slack, key[0]))

    # Hold the table to the report's own worst figure, so that a misread table cannot pass
    if worst is None or abs(worst - figure) > 1e-5:
        fail(f"{table}: worst {delay} slack {worst} differs from the report's {figure}")
    return slacks, ends


parser = argparse.ArgumentParser()
parser.add_argument("--flow", nargs=2, type=Path, required=True, metavar=("SETUP", "HOLD"))
parser.add_argument("--signoff", type=Path, required=True)
parser.add_argument("--mode", default="func")
parser.add_argument("--corners", nargs=2, required=True, metavar=("SLOW", "FAST"))
parser.add_argument("--table", type=Path, required=True)
arguments = parser.parse_args()

# Match each flow path in the sign-off report of its corner
rows = []
for report, corner, expected in zip(arguments.flow, arguments.corners, ("setup", "hold")):
    check, paths = read_flow(report)
    if check != expected:
        fail(f"{report} holds {check} paths, not {expected}")
    print(f"timing-correlation: {len(paths)} {check} paths from {report}")
    slacks, ends = read_signoff(arguments.signoff, arguments.mode, corner, check)
    print(f"timing-correlation: {len(slacks)} {check} paths at {corner} from {arguments.signoff}")
    # Sign-off keeps the worst path into each endpoint. Where that starts elsewhere, compare the
    # endpoints and name sign-off's startpoint.
    for clock, start, end, flow in paths:
        if (start, end) in slacks:
            rows.append((clock, check, start, end, flow, slacks[(start, end)], ""))
        elif end in ends:
            slack, other = ends[end]
            rows.append((clock, check, start, end, flow, slack, f"  (sign-off's worst from {other})"))
        else:
            fail(f"{check} path {start} -> {end} ({clock}) is not in the sign-off report at {corner}")

# Write the table, then the spread of the difference by clock and check
arguments.table.parent.mkdir(parents=True, exist_ok=True)
with arguments.table.open("w") as table:
    table.write(f"# timing_correlation.py: flow {' '.join(map(str, arguments.flow))}, sign-off {arguments.signoff}\n")
    table.write(f"{'clock':8} {'check':5} {'flow':>7} {'signoff':>8} {'diff':>7}  startpoint -> endpoint\n")
    for clock, check, start, end, flow, signoff, note in rows:
        table.write(f"{clock:8} {check:5} {flow:7.3f} {signoff:8.3f} {signoff - flow:+7.3f}  {start} -> {end}{note}\n")
    table.write("\nSign-off minus flow (ns)\n")
    for clock, check in dict.fromkeys((row[0], row[1]) for row in rows):
        differences = [row[5] - row[4] for row in rows if row[:2] == (clock, check)]
        table.write(f"{clock:8} {check:5} {min(differences):+7.3f} to {max(differences):+7.3f}\n")
print(f"timing-correlation: PASS, {len(rows)} paths in {arguments.table}")
