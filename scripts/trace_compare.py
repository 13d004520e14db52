#!/usr/bin/env python3
# Port trace comparison

import argparse
import json
import re
import sys
from collections import Counter
from multiprocessing import Pool
from pathlib import Path

END_LINE = re.compile(r"BENCH (PASS|FAIL \(\d+ errors?\))$")
VALUE = re.compile(r"[0-9a-fA-FxXzZ]+$")


class TraceError(Exception):
    pass


# Read a trace as the settled value of each port at the end of each time step
# A simulator may write a port several times in one time step, or write a pulse that ends in the
# same step. Only the last value of a step counts, and only when it differs from the one before.
def settled_changes(path, result):
    state = {}
    pending = {}
    step = None
    with open(path) as trace:
        header = trace.readline().split()
        if not header or header[0] != "ports":
            raise TraceError(f"{path}: no port list on line 1")
        result["ports"] = header[1:]
        count = len(header) - 1
        for number, line in enumerate(trace, start=2):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                result["end"] = int(fields[1])
                if trace.readline():
                    raise TraceError(f"{path}: line {number + 1} follows the end line")
                break
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or int(fields[1]) >= count or not VALUE.match(fields[2]):
                raise TraceError(f"{path}: line {number} cannot be read: {line.strip()[:60]}")
            time = int(fields[0])
            if time != step:
                if step is not None and time < step:
                    raise TraceError(f"{path}: line {number} goes back in time")
                for port in sorted(pending):
                    if state.get(port) != pending[port]:
                        state[port] = pending[port]
                        yield step, port, pending[port]
                pending.clear()
                step = time
            pending[int(fields[1])] = fields[2].lower()
        else:
            raise TraceError(f"{path}: no end line, so the trace was cut")
    for port in sorted(pending):
        if state.get(port) != pending[port]:
            yield step, port, pending[port]


# Compare the settled changes of two traces, port by port
def compare_traces(reference_path, candidate_path):
    reference_info = {}
    candidate_info = {}
    reference = settled_changes(reference_path, reference_info)
    candidate = settled_changes(candidate_path, candidate_info)
    reference_state = {}
    candidate_state = {}
    differences = Counter()
    first = None
    changes = 0
    left = next(reference, None)
    right = next(candidate, None)
    if reference_info["ports"] != candidate_info["ports"]:
        raise TraceError("the two traces list different ports")
    ports = reference_info["ports"]
    while left is not None or right is not None:
        key = min(event[:2] for event in (left, right) if event is not None)
        if left is not None and left[:2] == key:
            reference_state[key[1]] = left[2]
            left = next(reference, None)
        if right is not None and right[:2] == key:
            candidate_state[key[1]] = right[2]
            right = next(candidate, None)
        changes += 1
        if reference_state.get(key[1]) != candidate_state.get(key[1]):
            differences[ports[key[1]]] += 1
            if first is None:
                first = (key[0], ports[key[1]], reference_state.get(key[1]), candidate_state.get(key[1]))
    if reference_info["end"] != candidate_info["end"]:
        differences["end of run"] += 1
        if first is None:
            first = (min(reference_info["end"], candidate_info["end"]), "end of run",
                     reference_info["end"], candidate_info["end"])
    return {"changes": changes, "differences": differences, "first": first}


# Judge one run: both sides ended, both traces whole, and equal
def judge_run(task):
    name, sides = task
    result = {"name": name, "faults": [], "sides": []}
    for label, folder in sides:
        out = folder / f"{name}.out"
        status = folder / f"{name}.status"
        trace = folder / f"{name}.trace"
        side = {"label": label, "seconds": None, "bytes": trace.stat().st_size if trace.exists() else None}
        lines = out.read_text(errors="replace").splitlines() if out.exists() else []
        last = lines[-1].strip() if lines else "(no output)"
        side["end"] = last
        side["exit"] = None
        if status.exists():
            words = status.read_text().split()
            if len(words) != 4 or words[0] != "exit" or not words[1].isdigit():
                result["faults"].append(f"{label}: {status} cannot be read")
            else:
                side["exit"] = int(words[1])
                side["seconds"] = float(words[3])
        # A failing bench may end with exit 1, a passing one only with 0
        allowed = (0,) if last == "BENCH PASS" else (0, 1)
        if not END_LINE.match(last) or side["exit"] not in allowed:
            reason = "no status" if side["exit"] is None else "timed out" if side["exit"] == 124 \
                else f"exit {side['exit']}"
            result["faults"].append(f"{label} did not run to its end ({reason}, last line: {last[:80]})")
        if not trace.exists():
            result["faults"].append(f"{label} left no trace")
        result["sides"].append(side)
    if result["faults"]:
        return result
    try:
        result.update(compare_traces(sides[0][1] / f"{name}.trace", sides[1][1] / f"{name}.trace"))
    except TraceError as error:
        result["faults"].append(str(error))
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json whose bench plusargs are the run list")
parser.add_argument("--folder", required=True, help="folder of the trace runs, with runs.txt")
parser.add_argument("--reference", required=True, help="label of the reference copy")
parser.add_argument("--candidate", required=True, help="label of the copy compared with it")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

folder = Path(args.folder)
expected = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
labels = [args.reference, args.candidate]
print(f"trace_compare: {args.candidate} against {args.reference}, {len(expected)} runs of {args.design}")

# Check that both copies ran the whole run list with the same plusargs
runs = {label: [] for label in labels}
runs_file = folder / "runs.txt"
if not runs_file.exists():
    sys.exit(f"TRACE-COMPARE FAIL: {runs_file} is missing, so no run was made")
for line in runs_file.read_text().splitlines():
    label, name, *plusargs = line.split()
    if label in runs:
        runs[label].append((name, " ".join(word for word in plusargs if not word.startswith("+period_ns="))))
faults = 0
for label in labels:
    listed = [plusargs for _, plusargs in runs[label]]
    if listed != expected:
        print(f"FAIL: {label} ran {listed}, not the run list {expected}")
        faults += 1
if faults:
    sys.exit("TRACE-COMPARE FAIL: the run lists differ")

# Compare the runs side by side
names = [name for name, _ in runs[args.reference]]
tasks = [(name, [(label, folder / label) for label in labels]) for name in names]
with Pool(args.jobs) as pool:
    results = pool.map(judge_run, tasks)

print()
print(f"{'run':<14} {'end ' + args.reference:<12} {'end ' + args.candidate:<12} {'s ' + args.reference:>9} "
      f"{'s ' + args.candidate:>9} {'MB':>6} {'changes':>9} {'differ':>7}  first difference")
differing = 0
broken = 0
ports = Counter()
for result in results:
    sides = result["sides"]
    ends = ["PASS" if side["end"] == "BENCH PASS" else "FAIL" if side["end"].startswith("BENCH FAIL") else "none"
            for side in sides]
    seconds = [f"{side['seconds']:.1f}" if side["seconds"] is not None else "-" for side in sides]
    size = f"{sides[1]['bytes'] / 1e6:.1f}" if sides[1]["bytes"] is not None else "-"
    if result["faults"]:
        broken += 1
        print(f"{result['name']:<14} {ends[0]:<12} {ends[1]:<12} {seconds[0]:>9} {seconds[1]:>9} {size:>6} "
              f"{'-':>9} {'-':>7}  not compared")
        for fault in result["faults"]:
            print(f"  FAIL: {result['name']}: {fault}")
        continue
    total = sum(result["differences"].values())
    first = ""
    if total:
        differing += 1
        ports.update(result["differences"])
        time, port, old, new = result["first"]
        first = f"{time} ps, {port}: {args.reference} {old}, {args.candidate} {new}"
    print(f"{result['name']:<14} {ends[0]:<12} {ends[1]:<12} {seconds[0]:>9} {seconds[1]:>9} {size:>6} "
          f"{result['changes']:>9} {total:>7}  {first}")
print()

if differing or broken:
    if ports:
        print("differences by port: " + ", ".join(f"{port} {count}" for port, count in ports.most_common()))
    print(f"TRACE-COMPARE FAIL: {differing} of {len(results)} runs differ, {broken} could not be compared")
    sys.exit(1)
print(f"TRACE-COMPARE PASS: {len(results)} runs ran to their end and every port trace is equal")
