#!/usr/bin/env python3
"""Compare the slack at each of the top's ports as its timing model gives it with what flat timing gives.
The model must not read any port better than flat timing does.

The port budgets count from the clock arrival at a reference register. Flat timing has one inside the
design, and the model's shell has none, so its budgets count from the clock edge at the port while the
model's arcs carry the clock tree. Each slack is therefore taken relative to its reference: late arrival
for setup from an input and hold to an output, early arrival otherwise. Each file gives both in its
reference rows, zero for the model. A path with no budget clock, such as a bound from an unclocked input,
is taken as it is.

usage: compare_top_views.py TOLERANCE_PS LABEL:CHECK:MODEL.csv:FLAT.csv ...
CHECK is setup or hold. Each CSV holds port,direction,check,clock,slack_ps,arrival_ps,required_ps,endpoint.
"""
import csv
import sys

COLUMNS = ["port", "direction", "check", "clock", "slack_ps", "arrival_ps", "required_ps", "endpoint"]


def read(path, check):
    rows = {}
    references = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                raise SystemExit(f"TOP VIEWS COMPARE FAIL: {path} has the columns {reader.fieldnames}")
            for row in reader:
                if row["port"] == "reference":
                    references[row["clock"]] = (float(row["arrival_ps"]), float(row["required_ps"]))
                elif row["check"] == check:
                    rows[row["port"]] = row
    except (OSError, ValueError) as error:
        raise SystemExit(f"TOP VIEWS COMPARE FAIL: {path} does not read ({error})")
    if not rows or set(references) != {"clk", "hclk"}:
        raise SystemExit(f"TOP VIEWS COMPARE FAIL: {path} lists no port for {check} or lacks a reference clock")
    return rows, references


def relative_slack(check, row, references):
    """The slack of the port's worst path, relative to the reference register of its budget clock"""
    if row["clock"] == "":
        return float(row["slack_ps"])
    late, early = references[row["clock"]]
    shift = {("setup", "input"): late, ("setup", "output"): -early,
             ("hold", "input"): -early, ("hold", "output"): late}
    return float(row["slack_ps"]) + shift[(check, row["direction"])]


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    tolerance = float(sys.argv[1])
    failures = []
    print("slack from the model less flat slack, each from its reference register, in ps")
    print(f"{'case':<14} {'ports':>5}  {'most':>8} {'at':<16} {'least':>8} at")
    for argument in sys.argv[2:]:
        label, check, model_path, flat_path = argument.split(":")
        model, model_references = read(model_path, check)
        flat, flat_references = read(flat_path, check)
        if set(model) != set(flat):
            failures.append(f"{label}: the port lists differ ({len(set(model) ^ set(flat))} ports)")
            continue
        compared = []
        unconstrained = []
        for port in sorted(flat):
            ours, theirs = model[port], flat[port]
            if ours["slack_ps"] == "" and theirs["slack_ps"] == "":
                unconstrained.append(port)
                continue
            if ours["slack_ps"] == "" or theirs["slack_ps"] == "":
                side = "the model" if ours["slack_ps"] == "" else "flat timing"
                failures.append(f"{label}: {port} has no {check} path in {side}")
                continue
            if ours["clock"] != theirs["clock"]:
                failures.append(f"{label}: {port} is budgeted on {ours['clock'] or 'no clock'} in the model and on "
                                f"{theirs['clock'] or 'no clock'} in flat timing")
                continue
            better = relative_slack(check, ours, model_references) - relative_slack(check, theirs, flat_references)
            compared.append((better, port))
            if better > tolerance:
                failures.append(f"{label}: {port} reads {better:+.1f} ps better from the model than flat "
                                f"(flat's worst path ends at {theirs['endpoint']})")
        if not compared:
            failures.append(f"{label}: no port has a {check} path")
            continue
        best, closest = max(compared)
        least, farthest = min(compared)
        print(f"{label:<14} {len(compared):>5}  {best:>+8.2f} {closest:<16} {least:>+8.2f} {farthest}")
        if unconstrained:
            print(f"{label:<14} no {check} path in either at {len(unconstrained)} ports: {' '.join(unconstrained)}")
    if failures:
        for failure in failures[:20]:
            print(failure)
        print(f"TOP VIEWS COMPARE FAIL: {len(failures)} ports or cases read better from the model than flat by "
              f"over {tolerance} ps, or differ in their paths")
        sys.exit(1)
    print(f"TOP VIEWS COMPARE PASS: no port reads better from the model than flat by over {tolerance} ps")


if __name__ == "__main__":
    main()
