#!/usr/bin/env python3
"""Raise the setup and recovery arcs of the top's timing model at inputs whose bound ignores clock latency,
each by the larger of its clock's largest insertion delay and what lifts its first entry, at the undriven
ports' zero slews, to the port's worst path under the bound. All other lines are copied as written.

usage: top_model_bounds.py MODEL.lib CORRECTED.lib latency:CLOCK:RISE:FALL ... bound:PORT:CLOCK:WORST ...
Times are in ps. Each bound must find a setup or recovery arc of PORT related to CLOCK.
"""
import re
import sys
from decimal import Decimal, ROUND_CEILING

RAISED = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}


def fail(message):
    raise SystemExit(f"TOP MODEL BOUNDS FAIL: {message}")


def number(text):
    value = text.normalize()
    return "0" if value == 0 else format(value, "f")


def arcs(lines):
    """Each timing group of an input pin: its pin, related pin, type and the value lines of its tables"""
    found = []
    depth = 0
    pin = pin_depth = None
    arc = None
    table = False
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match and pin is None:
            pin, pin_depth = match.group(1), depth
        elif pin is not None and arc is None and re.match(r"\s*timing\(\)\s*\{", line):
            arc = {"pin": pin, "related": None, "type": None, "values": [], "depth": depth}
        elif arc is not None:
            related = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
            kind = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if related:
                arc["related"] = related.group(1)
            elif kind:
                arc["type"] = kind.group(1)
            elif re.match(r"\s*values\s*\(", line):
                table = True
            if table:
                arc["values"].append(index)
                table = not line.rstrip().endswith(");")
        depth += line.count("{") - line.count("}")
        if arc is not None and depth <= arc["depth"]:
            found.append(arc)
            arc = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0 or table:
        fail("the model's groups do not close")
    return found


def first_entry(lines, arc):
    """The smallest first entry over the arc's tables"""
    entries = []
    for index in arc["values"]:
        if re.match(r"\s*values\s*\(", lines[index]):
            entries.append(Decimal(re.search(r'"([^",]+)', lines[index]).group(1)))
    if not entries:
        fail(f"{arc['pin']} {arc['related']} {arc['type']} has no table")
    return min(entries)


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    latencies = {}
    bounds = {}
    for argument in sys.argv[3:]:
        fields = argument.split(":")
        try:
            if fields[0] == "latency" and len(fields) == 4:
                latencies[fields[1]] = {"rising": Decimal(fields[2]), "falling": Decimal(fields[3])}
            elif fields[0] == "bound" and len(fields) == 4:
                bounds[(fields[1], fields[2])] = Decimal(fields[3])
            else:
                raise ValueError
        except (ArithmeticError, ValueError):
            fail(f"'{argument}' is neither latency:CLOCK:RISE:FALL nor bound:PORT:CLOCK:WORST")
    for port, clock in bounds:
        if clock not in latencies:
            fail(f"no latency is given for {clock}, which bounds {port}")

    try:
        with open(source, newline="") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"{source} does not read ({error})")

    hundredth = Decimal("0.01")
    raised = set()
    for arc in arcs(lines):
        key = (arc["pin"], arc["related"])
        if key not in bounds or arc["type"] not in RAISED:
            continue
        latency = latencies[arc["related"]][arc["type"].split("_")[1]]
        first = first_entry(lines, arc)
        added = max(latency, bounds[key] - first).quantize(hundredth, rounding=ROUND_CEILING)
        for index in arc["values"]:
            lines[index] = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                number(Decimal(value) + added) for value in match.group(1).split(",")) + '"', lines[index])
        raised.add(key)
        print(f"bound {arc['pin']} {arc['related']} {arc['type']}: +{added} ps (largest latency {latency} ps, "
              f"worst path {bounds[key]} ps under the bound against {first} ps in the arc)")

    missing = sorted(set(bounds) - raised)
    if missing:
        fail("no setup or recovery arc for " + ", ".join(f"{port} related to {clock}" for port, clock in missing))
    with open(target, "w", newline="") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
