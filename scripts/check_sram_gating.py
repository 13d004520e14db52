#!/usr/bin/env python3
# SRAM clock gating check

import argparse
import json
import math
import re
import sys
from pathlib import Path

MACROS = [f"u_ce_unit.g_macro[{index}].u_sram.u_macro" for index in range(9)]
MACROS.append("u_ec_core.u_history.u_sram.u_macro")

# Clock pin, select pin and gate of each port
PORTS = [("clk0", "csb0", "u_wr_gate"), ("clk1", "csb1", "u_rd_gate")]

CLOCK = "dsp_clk"
PREFIX = 'set "::so::activity('
LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Exit codes: a port clocked without an access, or a check that could not run
FAULT = 1
BROKEN = 2


class CheckError(Exception):
    pass


def say(message):
    print(f"gating: {message}", flush=True)


def read_activity(path):
    activity = {}
    unparsed = []
    other = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line.startswith(PREFIX):
                other += bool(line)
                continue
            match = LINE.match(line)
            if not match:
                unparsed.append((number, line))
                continue
            name = match.group(1).replace("\\", "")
            activity.setdefault(name, []).append((number, match.group(2), match.group(3)))
    if unparsed:
        for number, line in unparsed[:5]:
            say(f"line {number} not understood: {line[:120]}")
        raise CheckError(f"{len(unparsed)} activity lines of {path} not understood")
    say(f"{other} lines of other Tcl passed over")
    return activity


def rate_of(activity, pin):
    """Toggles a second and duty of one pin, or an error if missing or unreadable."""
    entries = activity.get(pin)
    if not entries:
        raise CheckError(f"no activity for {pin}")
    if len(entries) > 1:
        raise CheckError(f"{pin} has {len(entries)} activity lines ({', '.join(str(entry[0]) for entry in entries)})")
    number, toggles, duty = entries[0]
    try:
        toggles, duty = float(toggles), float(duty)
    except ValueError:
        raise CheckError(f"line {number}: activity of {pin} is not a number pair")
    if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
        raise CheckError(f"line {number}: activity of {pin} out of range ({toggles} {duty})")
    return toggles, duty


def find_report(activity_path):
    candidate = Path(activity_path).resolve().parent.parent / "report.json"
    return candidate if candidate.is_file() else None


def workload_of(report):
    try:
        figure = json.load(open(report))["figures"]["workload_ns"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no workload_ns in {report}: {error}")
    if not isinstance(figure, (int, float)) or figure <= 0:
        raise CheckError(f"workload_ns in {report} is {figure!r}")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description="Compare each SRAM clock pin's pulses with its port's accesses.")
    parser.add_argument("activity", help="activity.tcl of a sign-off power run")
    parser.add_argument("--report", help="report.json with workload_ns (default: the run's own, if present)")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="allowed difference in percent of the accesses (default 1.0)")
    parser.add_argument("--slack-cycles", type=float, default=1e-4,
                        help="further allowed difference as a share of the dsp_clk cycles (default 1e-4)")
    args = parser.parse_args()

    try:
        say(f"reading {args.activity}")
        activity = read_activity(args.activity)
        say(f"{len(activity)} pins read")

        clock_toggles, _ = rate_of(activity, CLOCK)
        if clock_toggles <= 0:
            raise CheckError(f"{CLOCK} does not toggle")
        cycles_per_second = clock_toggles / 2

        report = Path(args.report) if args.report else find_report(args.activity)
        if report:
            scale = workload_of(report) * 1e-9
            unit = "over the workload"
            say(f"{CLOCK} at {cycles_per_second / 1e6:.3f} MHz, workload {scale * 1e9:.0f} ns from {report}, "
                f"{cycles_per_second * scale:.0f} cycles")
        else:
            scale = 1e-3
            unit = "a millisecond"
            say(f"{CLOCK} at {cycles_per_second / 1e6:.3f} MHz, no report.json, figures given per millisecond")

        rows = []
        for macro in MACROS:
            for clock_pin, select_pin, gate in PORTS:
                pin = f"{macro}.{clock_pin}"
                pin_toggles, _ = rate_of(activity, pin)
                _, select_duty = rate_of(activity, f"{macro}.{select_pin}")
                pulses = pin_toggles / 2
                accesses = (1 - select_duty) * cycles_per_second
                allowed = accesses * args.tolerance / 100 + cycles_per_second * args.slack_cycles
                difference = pulses - accesses
                if difference > allowed:
                    verdict = "extra pulses"
                elif difference < -allowed:
                    verdict = "missing pulses"
                else:
                    verdict = "ok"
                gate_name = macro.replace("u_macro", f"{gate}.u_cell")
                rows.append((pin, gate_name, pulses * scale, accesses * scale, allowed * scale, verdict))
    except (CheckError, OSError) as error:
        say(f"cannot check: {error}")
        print("GATING ERROR: the check could not run")
        return BROKEN

    # Print the table
    width = max(len(row[0]) for row in rows)
    print(f"{'pin':<{width}}  {'pulses':>12}  {'accesses':>12}  {'ratio':>7}  {'allowed':>9}  result")
    for pin, _, pulses, accesses, allowed, verdict in rows:
        ratio = f"{pulses / accesses:7.3f}" if accesses > 0 else "      -"
        print(f"{pin:<{width}}  {pulses:12.1f}  {accesses:12.1f}  {ratio}  {allowed:9.1f}  {verdict}")
    print(f"pulses and accesses {unit}; allowed is {args.tolerance:g}% of the accesses "
          f"and {args.slack_cycles:g} of the {CLOCK} cycles")

    failed = [row for row in rows if row[5] != "ok"]
    for pin, gate, pulses, accesses, _, verdict in failed:
        print(f"FAIL {pin}: {verdict}, {pulses:.1f} pulses for {accesses:.1f} accesses (gate {gate})")
    if failed:
        print(f"GATING FAIL: {len(failed)} of {len(rows)} pins: {' '.join(row[0] for row in failed)}")
        return FAULT
    print(f"GATING PASS: {len(rows)} pins pulse only with an access")
    return 0


if __name__ == "__main__":
    sys.exit(main())
