#!/usr/bin/env python3
# Reset X check

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
BENCH = ROOT / "tests/reset_x/reset_x_tb.sv"

# Exit codes: a fault found in the design, or a check that could not run
FAULT = 1
BROKEN = 2


class CheckError(Exception):
    pass


def say(message):
    print(f"reset-x: {message}", flush=True)


def design_sources(design_file):
    design = json.loads(design_file.read_text())
    files = [ROOT / name for name in design["files"]]
    options = [f"+incdir+{ROOT / folder}" for folder in design.get("inc") or []]
    for define in design.get("defines") or []:
        options.append(f"+define+{define}")
    return design["top"], files, options


def run_seed(build, top, sources, options, seed, run_ns, timeout):
    file_list = build / f"seed{seed}.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+define+DUT_TOP={top}"] + options
    lines += [f"-v {CELL_DIR / 'primitives.v'}", f"-v {CELL_DIR / 'sky130_fd_sc_hd.v'}"]
    lines += [str(path) for path in sources] + [str(BENCH)]
    file_list.write_text("\n".join(lines) + "\n")

    log = build / f"seed{seed}.log"
    command = [str(ROOT / "tools/simulate.sh"), "reset_x_tb", str(file_list), str(log), f"+run_ns={run_ns}"]
    environment = dict(os.environ, SIM_SEED=str(seed))
    say(f"seed {seed}: simulating, simulator messages in {log}")
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, text=True, env=environment,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f"seed {seed}: simulation stopped after its limit of {timeout} s")
    elapsed = time.time() - start

    # Read the testbench's lines
    verdict = None
    control = {}
    data = {}
    for line in output.splitlines():
        match = re.match(r"reset_x: (.*)$", line)
        if not match:
            raise CheckError(f"seed {seed}: unparsed line from the simulation: {line!r}")
        print(f"  {line}", flush=True)
        text = match.group(1)
        result = re.match(r"RESULT (PASS|FAIL)", text)
        if result:
            verdict = result.group(1)
        summary = re.match(r"(control|data) (\S+) (clean|UNKNOWN|unknown) (.*)$", text)
        if summary:
            kind, name, state, detail = summary.groups()
            (control if kind == "control" else data)[name] = (state.lower(), detail)
        never = re.match(r"(\S+) never sampled", text)
        if never:
            control[never.group(1)] = ("unknown", "never sampled")
    if verdict is None:
        raise CheckError(f"seed {seed}: simulation ended (exit {process.returncode}) without a result, "
                         f"see {log}")
    if verdict == "PASS" and process.returncode != 0:
        raise CheckError(f"seed {seed}: simulation passed but exited with {process.returncode}, see {log}")
    say(f"seed {seed}: {verdict.lower()} in {elapsed:.1f} s")
    return verdict, control, data, elapsed


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation: no control output may stay unknown.")
    parser.add_argument("--netlist", help="synthesized or final netlist instead of the RTL")
    parser.add_argument("--files", nargs="+", help="design sources instead of the RTL")
    parser.add_argument("--top", help="top module of --files or --netlist (default: design.json's)")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5, 6, 7, 8],
                        help="seeds of the clock phases")
    parser.add_argument("--run-ns", type=float, default=600.0, help="run time after the last release")
    parser.add_argument("--build", default="build/checks/reset_x", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="time limit a seed, in seconds")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Collect the sources
    top, rtl_files, options = design_sources(Path(arguments.design))
    if arguments.files:
        sources = [Path(name).resolve() for name in arguments.files]
        options = []
        what = "given sources"
    elif arguments.netlist:
        sources = [SRAM_MODEL, Path(arguments.netlist).resolve()]
        options = []
        what = f"netlist {arguments.netlist}"
    else:
        sources = [SRAM_MODEL] + rtl_files
        what = f"RTL, {len(rtl_files)} files of {Path(arguments.design).name}"
    top = arguments.top or top
    for path in sources + [BENCH, CELL_DIR / "primitives.v", CELL_DIR / "sky130_fd_sc_hd.v",
                           ROOT / "tools/simulate.sh"]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    say(f"top {top}, {what}")

    # Simulate each seed
    control_faults = {}
    data_unknown = {}
    outputs = set()
    times = []
    for seed in arguments.seeds:
        verdict, control, data, elapsed = run_seed(build, top, sources, options, seed, arguments.run_ns,
                                                   arguments.timeout)
        times.append(elapsed)
        outputs |= set(control)
        for name, (state, detail) in control.items():
            if state != "clean":
                control_faults.setdefault(name, []).append(f"seed {seed}: {detail}")
        for name, (state, detail) in data.items():
            if state != "clean":
                data_unknown.setdefault(name, []).append(f"seed {seed}: {detail}")
        if verdict == "FAIL" and not control_faults:
            raise CheckError(f"seed {seed}: the testbench failed without naming an output")

    # Summary
    print()
    print(f"{'output':<14} {'kind':<8} result")
    for name in sorted(outputs):
        print(f"{name:<14} {'control':<8} {'UNKNOWN' if name in control_faults else 'clean'}")
    for name in sorted(data_unknown):
        print(f"{name:<14} {'data':<8} unknown (information)")
    print()
    for name, details in sorted(data_unknown.items()):
        say(f"information: data output {name} unknown, {details[0]}")
    for name, details in sorted(control_faults.items()):
        say(f"control output {name} unknown, {details[0]}")
    say(f"{len(arguments.seeds)} seeds in {sum(times):.1f} s, total {time.time() - started:.1f} s")

    if control_faults:
        print(f"RESET-X FAIL: control outputs unknown after reset: {', '.join(sorted(control_faults))}")
        return FAULT
    print(f"RESET-X PASS: {len(outputs)} control outputs known after reset in {len(arguments.seeds)} seeds")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"RESET-X FAIL: cannot check: {error}")
        sys.exit(BROKEN)
