#!/usr/bin/env python3
# Stop-and-restart record

import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Exit codes: a miss or a line that cannot be read, or a record that could not be written
FAULT = 1
BROKEN = 2

ACK_LIMIT = 16
SERVICE_LIMIT = 64
CLOCKS = ("dsp_clk", "cnv_clk")
ORDERS = ("dsp_clk", "cnv_clk", "dsp_clk,cnv_clk", "cnv_clk,dsp_clk")
KEYS = ("stopped", "restarted", "dsp_stop_ns", "dsp_ack", "dsp_clear", "cnv_stop_ns", "cnv_ack",
        "cnv_clear", "service", "service_clock", "dac", "residuals", "mismatches", "taps", "tap_differ")

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="output of the stops run")
parser.add_argument("--out", required=True, help="record to write")
parser.add_argument("--seed", type=int, required=True, help="seed that the run was given")
parser.add_argument("--events", type=int, default=50, help="fewest stop events that count")
parser.add_argument("--netlist", default="RTL", help="what the bench ran on")
parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
parser.add_argument("--target", default="stops", help="make target that repeats the run")
parser.add_argument("--design", default="design.json", help="design list whose sources the run read")
parser.add_argument("--sources", nargs="+", default=["rtl", "tb", "model", "design.json"],
                    help="paths whose uncommitted changes the record names")
parser.add_argument("--title", default="Stop-and-restart record", help="title of the record")
args = parser.parse_args()


def say(message):
    print(f"stops-record: {message}", flush=True)


class LineError(Exception):
    pass


def number(fields, key, kind=int):
    try:
        value = kind(fields[key])
    except ValueError:
        raise LineError(f"{key}={fields[key]} is not a number")
    if value < 0:
        raise LineError(f"{key}={fields[key]} is negative")
    return value


# Read one STOP_EVENT line into a dict
def parse_event(line):
    words = line.split()
    if len(words) != 2 + len(KEYS) or not words[1].isdigit():
        raise LineError(f"expected the event number and {len(KEYS)} fields")
    fields = {}
    for word in words[2:]:
        key, equals, value = word.partition("=")
        if not equals or key not in KEYS or key in fields:
            raise LineError(f"field '{word}' is unknown, repeated or has no value")
        fields[key] = value
    if tuple(fields) != KEYS:
        raise LineError("fields are missing or out of order")
    if fields["stopped"] not in ORDERS or fields["restarted"] not in ORDERS:
        raise LineError("stopped or restarted names no known clock order")
    stopped = fields["stopped"].split(",")
    if sorted(stopped) != sorted(fields["restarted"].split(",")):
        raise LineError("the clocks restarted are not the clocks stopped")
    if fields["service_clock"] != fields["restarted"].split(",")[-1]:
        raise LineError("service_clock is not the last clock restarted")

    event = {"number": int(words[1]), "stopped": stopped, "restarted": fields["restarted"].split(",")}
    for clock in CLOCKS:
        prefix = clock.split("_")[0]
        values = [fields[f"{prefix}_stop_ns"], fields[f"{prefix}_ack"], fields[f"{prefix}_clear"]]
        if clock in stopped:
            if fields[f"{prefix}_clear"] not in ("before", "after"):
                raise LineError(f"{prefix}_clear is neither before nor after")
            event[clock] = {"stop_ns": number(fields, f"{prefix}_stop_ns", float),
                            "ack": number(fields, f"{prefix}_ack"), "clear": fields[f"{prefix}_clear"]}
        elif values != ["-", "-", "-"]:
            raise LineError(f"{clock} was not stopped but has figures")
    if fields["service"] == "-1":
        event["service"] = None
    else:
        event["service"] = number(fields, "service")
    for key in ("dac", "residuals", "mismatches", "taps", "tap_differ"):
        event[key] = number(fields, key)
    return event


# Read the run's output
log_path = Path(args.log)
try:
    lines = log_path.read_text().splitlines()
except OSError as error:
    say(f"cannot read {log_path}: {error}")
    sys.exit(BROKEN)
say(f"reading {log_path}, {len(lines)} lines")

problems = []
events = {}
seed = lanes = period = planned = None
passed = failed = False
for index, line in enumerate(lines, 1):
    if line.startswith("STOP_EVENT"):
        try:
            event = parse_event(line)
        except LineError as error:
            problems.append(f"line {index} cannot be read ({error}): {line}")
            continue
        if event["number"] in events:
            problems.append(f"line {index} repeats event {event['number']}")
        events[event["number"]] = event
        continue
    if match := re.search(r"\] test (\S+), seed (\d+)$", line):
        if match.group(1) != "stops":
            problems.append(f"line {index}: the run is test {match.group(1)}, not stops")
        seed = int(match.group(2))
    elif match := re.search(r"power-up done, LANES (\d+)$", line):
        lanes = int(match.group(1))
    elif match := re.match(r"dsp_clk period ([\d.]+) ns$", line):
        period = match.group(1)
    elif match := re.search(r"\] stops: (\d+) stop events under traffic$", line):
        planned = int(match.group(1))
    elif line.strip() == "BENCH PASS":
        passed = True
    elif line.startswith("BENCH FAIL") or "%Error" in line or re.match(r"(Error|Fatal)\b", line):
        failed = True
        problems.append(f"line {index} reports an error: {line.strip()}")

# Check the run as a whole
if args.status != 0:
    problems.append(f"the simulation exited with status {args.status}")
if seed is None:
    problems.append("no line names the test and its seed")
elif seed != args.seed:
    problems.append(f"the run was given seed {seed}, not {args.seed}")
if lanes is None:
    problems.append("no line gives LANES")
if period is None:
    problems.append("no line gives the dsp_clk period")
if planned is None:
    problems.append("no line gives the number of stop events planned")
elif planned < args.events:
    problems.append(f"the run planned {planned} stop events, fewer than {args.events}")
if not passed or failed:
    problems.append("the run did not end with BENCH PASS alone")
numbers = sorted(events)
expected = list(range(1, (planned or 0) + 1))
missing = sorted(set(expected) - set(numbers))
if missing:
    problems.append(f"{len(missing)} stop events have no line: {', '.join(map(str, missing[:10]))}")
if len(numbers) < args.events:
    problems.append(f"{len(numbers)} stop events were recorded, fewer than {args.events}")

# Check each event against the limits
for event in events.values():
    name = f"event {event['number']}"
    for clock in event["stopped"]:
        if event[clock]["ack"] > ACK_LIMIT:
            problems.append(f"{name}: {clock} acknowledge after {event[clock]['ack']} cycles, over {ACK_LIMIT}")
    if event["service"] is None or event["service"] > SERVICE_LIMIT:
        problems.append(f"{name}: no return to service within {SERVICE_LIMIT} cycles")
    if event["mismatches"]:
        problems.append(f"{name}: {event['mismatches']} samples differ from the model after the restart")
    if event["dac"] == 0 or event["residuals"] == 0:
        problems.append(f"{name}: no DAC sample or residual was compared after the restart")
    if lanes is not None and event["taps"] != 3 * lanes:
        problems.append(f"{name}: {event['taps']} taps read after the restart, not {3 * lanes}")
    if event["tap_differ"]:
        problems.append(f"{name}: {event['tap_differ']} taps differ from the model after the restart")

if problems:
    for problem in problems:
        say(f"FAIL: {problem}")
    say(f"FAIL: {len(problems)} problems, {args.out} not written")
    sys.exit(FAULT)
say(f"{len(events)} stop events read, every one within its limits")


# Sources of the run
def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    return result.stdout.rstrip() if result.returncode == 0 else ""


commit = git("rev-parse", "--short", "HEAD") or "unknown"
changed = git("status", "--porcelain", "--", *args.sources)
if changed:
    changed_files = ", ".join(f"``{line[3:]}``" for line in changed.splitlines())
    sources = f"commit {commit}, with uncommitted changes in {changed_files}"
else:
    sources = f"commit {commit}"

# Summary figures
table = list(events.values())
both = [event for event in table if len(event["stopped"]) == 2]


def count(test):
    return sum(1 for event in table if test(event))


def worst_ack(clock):
    values = [event[clock]["ack"] for event in table if clock in event["stopped"]]
    return max(values) if values else "-"


def worst_service(clock):
    values = [event["service"] for event in table if event["restarted"][-1] == clock]
    return max(values) if values else "-"


summary = [
    ("Stop events", f"at least {args.events}", len(table)),
    ("dsp_clk alone", "", count(lambda event: event["stopped"] == ["dsp_clk"])),
    ("cnv_clk alone", "", count(lambda event: event["stopped"] == ["cnv_clk"])),
    ("Both, dsp_clk stopped first", "", count(lambda event: event in both and event["stopped"][0] == "dsp_clk")),
    ("Both, cnv_clk stopped first", "", count(lambda event: event in both and event["stopped"][0] == "cnv_clk")),
    ("Both, dsp_clk restarted first", "",
     count(lambda event: event in both and event["restarted"][0] == "dsp_clk")),
    ("Both, cnv_clk restarted first", "",
     count(lambda event: event in both and event["restarted"][0] == "cnv_clk")),
    ("Clock stops with the request cleared before the clock returned", "",
     sum(1 for event in table for clock in event["stopped"] if event[clock]["clear"] == "before")),
    ("Clock stops with the request cleared after the clock returned", "",
     sum(1 for event in table for clock in event["stopped"] if event[clock]["clear"] == "after")),
    ("Worst dsp_clk acknowledge (dsp_clk cycles)", ACK_LIMIT, worst_ack("dsp_clk")),
    ("Worst cnv_clk acknowledge (cnv_clk cycles)", ACK_LIMIT, worst_ack("cnv_clk")),
    ("Worst return to service, dsp_clk last back (dsp_clk cycles)", SERVICE_LIMIT, worst_service("dsp_clk")),
    ("Worst return to service, cnv_clk last back (cnv_clk cycles)", SERVICE_LIMIT, worst_service("cnv_clk")),
    ("DAC samples compared after the restarts", "", f"{sum(event['dac'] for event in table):,}"),
    ("Residuals compared after the restarts", "", f"{sum(event['residuals'] for event in table):,}"),
    ("Samples that differ from the model", 0, sum(event["mismatches"] for event in table)),
    ("Taps read after the restarts", "", f"{sum(event['taps'] for event in table):,}"),
    ("Tap reads that differ from the model", 0, sum(event["tap_differ"] for event in table)),
]


def list_table(header, rows, indent="   "):
    text = [".. list-table::", f"{indent}:header-rows: 1", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            mark = "* -" if position == 0 else "  -"
            cell = str(cell)
            text.append(f"{indent}{mark} {cell}".rstrip())
    return "\n".join(text)


def order(clocks):
    return ", then ".join(clocks)


def domain_cells(event, clock):
    if clock not in event["stopped"]:
        return ["", "", ""]
    figures = event[clock]
    return [f"{figures['stop_ns']:.1f}", figures["ack"], figures["clear"]]


rows = []
for number in sorted(events):
    event = events[number]
    rows.append([number, order(event["stopped"]), order(event["restarted"])]
                + domain_cells(event, "dsp_clk") + domain_cells(event, "cnv_clk")
                + [event["service"], event["dac"], event["residuals"], event["mismatches"],
                   f"{event['taps']} ({event['tap_differ']} differ)"])

opening = textwrap.fill(
    "This is the stop-and-restart simulation that the requirements ask for. The testbench's stops run "
    f"(``+test=stops +seed={seed}``) ran on the {args.netlist} (the sources of ``{args.design}`` with the "
    f"SRAM model of ``tb/models/``) at a dsp_clk period of {period} ns, from the sources of {sources}. "
    f"LANES is {lanes}, so there are {3 * lanes} taps. The run ended with ``BENCH PASS``.", 78)

limits = textwrap.fill(
    f"The run is on the {args.netlist} alone. Sign-off's gate simulation runs the same bench on the synthesized "
    "and the final netlists, but this record is not built from it. The events follow the simulator's random "
    "numbers, so a run of the same seed in another simulator, such as sign-off's bench check, makes other "
    "events. The SRAM model is functional and has no timing. The tap reads show that every tap holds a value "
    "of the model's tap within a window of a few pairs, not the value at one pair.", 78)

record = f"""{args.title}
{"=" * len(args.title)}

.. Generated by scripts/stops_record.py from the output of the stops run
   (make {args.target}). Change the script or the testbench, not this file.

{opening}

The modulator sends VDSL2 symbols of 2N = 512 with L_CE = 32 and window 16,
and the echo canceller adapts with step 5 and bulk delay 40. During the whole
run every DAC sample and every residual is compared with the reference model,
bit for bit. Each stop event stops dsp_clk, cnv_clk or both under this
traffic. When both are stopped, the second request is made while the first
clock is stopped, and the clocks return in a planned order. The first six
events take each kind and order once in a random order, and the rest are drawn
at random. Run ``make {args.target}`` to repeat the run and write this file again.

Results
-------

{list_table(("Figure", "Limit", "Result"), [list(row) for row in summary])}

The columns of the event table are measured as follows:

* Stop is the time from the clock stopping low to its return, in ns.
* Ack counts the domain's own rising edges from the hclk edge that ends the
  ``STOP`` write to the edge after which the acknowledge is high.
* Clear tells whether the request was cleared before the clock returned, or
  5 to 200 ns after it.
* Service counts the rising edges of the last clock to return, from its
  return to the cnv_clk edge at which the DAC takes the first sample. A
  request cleared after the clock returned adds its delay to this count.
* DAC samples and residuals are those compared with the model from the
  return to service to the next event, and Mismatches counts those that
  differ.
* Taps are read through ``READ_SELECT`` and ``READ_DATA`` under traffic after
  the return to service. A read matches when the model's tap held that value
  at some pair from two pairs before the ``READ_SELECT`` write to the pair
  after the last pair sent when ``READ_DATA`` was read, because a read does
  not say at which pair it was taken.

Events
------

{list_table(("Event", "Stopped", "Restarted", "dsp_clk stop (ns)", "dsp_clk ack", "dsp_clk clear",
             "cnv_clk stop (ns)", "cnv_clk ack", "cnv_clk clear", "Service", "DAC samples", "Residuals",
             "Mismatches", "Taps"), rows)}

What this run does not cover
----------------------------

{limits}
"""

out_path = Path(args.out)
try:
    out_path.write_text(record)
except OSError as error:
    say(f"cannot write {out_path}: {error}")
    sys.exit(BROKEN)
say(f"wrote {out_path}")
