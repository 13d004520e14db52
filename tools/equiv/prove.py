#!/usr/bin/env python3
# Equivalence proof of a netlist

import argparse
import contextlib
import json
import os
import shutil
import signal
import string
import subprocess
import sys
import threading

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of this proof, emptied first")
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", help="stages of a synthesis run that gave the netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--budget", type=int, default=600, help="wall seconds for the search")
parser.add_argument("--tool", default="eqcheck")
args = parser.parse_args()

EQUIVALENT, DIFFERENT, UNDECIDED = 0, 1, 2
here = os.path.dirname(os.path.abspath(__file__))


def quoted(paths):
    return ", ".join(f"'{path}'" for path in paths)


# Copy the inputs one folder below the real run folder. The tool refuses a path through a
# symbolic link, which build/ is, and an input in its own working folder.
run = os.path.realpath(args.run)
shutil.rmtree(run, ignore_errors=True)
inputs = os.path.join(run, "in")
os.makedirs(inputs)
shutil.copyfile(args.reference, os.path.join(inputs, "reference.v"))
shutil.copyfile(args.reference + ".boxes", os.path.join(inputs, "reference.v.boxes"))
shutil.copyfile(args.netlist, os.path.join(inputs, "netlist.v"))
hints = []
if args.stages:
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    hints.append("in/stages")

# Write the job
with open(os.path.join(here, "job.yaml.in")) as template:
    job = string.Template(template.read()).substitute(
        top=args.top, liberty=quoted(os.path.realpath(path) for path in args.liberty),
        clocks=quoted(args.clock), hints=quoted(hints), threads=args.threads, budget=args.budget)
with open(os.path.join(run, "job.yaml"), "w") as job_file:
    job_file.write(job)
print(f"prove: {args.netlist} against {args.reference}, in {run}", flush=True)

# Run the proof, and stop it if it overruns its own budget by far. The tool starts a second
# process, so the whole group is stopped.
limit = args.budget + 300
try:
    process = subprocess.Popen([args.tool, "--config", "job.yaml"], cwd=run, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
except OSError as error:
    print(f"prove: UNDECIDED, the tool could not run: {error}")
    sys.exit(UNDECIDED)
expired = threading.Event()


def stop():
    expired.set()
    with contextlib.suppress(ProcessLookupError):
        os.killpg(process.pid, signal.SIGKILL)


def interrupt(number, frame):
    with contextlib.suppress(ProcessLookupError):
        os.killpg(process.pid, signal.SIGKILL)
    print("prove: UNDECIDED, interrupted")
    sys.exit(UNDECIDED)


signal.signal(signal.SIGINT, interrupt)
signal.signal(signal.SIGTERM, interrupt)
watchdog = threading.Timer(limit, stop)
watchdog.start()
with open(os.path.join(run, "run.log"), "w") as log:
    for line in process.stdout:
        log.write(line)
        if "the search is at work" in line or "Verdict:" in line:
            print("prove: " + line.rstrip().split("] ")[-1], flush=True)
status = process.wait()
watchdog.cancel()
if expired.is_set():
    print(f"prove: UNDECIDED, stopped after {limit} s without a verdict")
    sys.exit(UNDECIDED)

# Read the verdict from the report
try:
    with open(os.path.join(run, "report.json")) as report_file:
        report = json.load(report_file)
except (OSError, ValueError) as error:
    print(f"prove: UNDECIDED, no report (exit {status}): {error}")
    sys.exit(UNDECIDED)

verdict = report.get("verdict", "")
counted = report.get("counted", {})
stores = counted.get("stores", [0, 0])
seconds = report.get("resources", {}).get("wall_s", 0)
print(f"prove: compared {counted.get('outputs_compared', 0)} outputs and {counted.get('box_pins_compared', 0)} "
      f"macro pins, {stores[0]} register bits in the reference and {stores[-1]} in the netlist, in {seconds:.0f} s")
for assumption in report.get("assumes", []):
    print(f"prove: assumed: {assumption}")
if report.get("why"):
    print(f"prove: {report['why']}")
for suspect in report.get("diagnosis", {}).get("suspects", []):
    if suspect.get("sure"):
        print(f"prove: suspect cell {suspect['cell']} ({suspect['type']})")

if status == 0 and verdict == "EQUIVALENT":
    print("prove: EQUIVALENT")
    sys.exit(EQUIVALENT)
if status == 1 and report.get("comparison", {}).get("differences_found", 0) > 0:
    print(f"prove: NOT EQUIVALENT, see {run}/report.json")
    sys.exit(DIFFERENT)
print(f"prove: UNDECIDED ({verdict or 'no verdict'}, exit {status}), see {run}/report.json")
sys.exit(UNDECIDED)
