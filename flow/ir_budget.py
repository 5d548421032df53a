#!/usr/bin/env python3
"""Static IR drop across the levels: the partition's worst drop plus the top's stays within the limit per rail.

usage: ir_budget.py PARTITION_REPORT.json TOP_REPORT.json LIMIT_PCT

Each report is a sign-off run's report.json, whose ir check gives the worst drop of each supply net as a
share of the supply, the partition's from its own supply pins and the top's from the bumps. The partition
sits at some point of the top's grid, so the two drops add there; the sum of the two worst is an upper bound.
"""
import json
import re
import sys


def drops(name):
    with open(name) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"IR BUDGET FAIL: {name} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not match:
            sys.exit(f"IR BUDGET FAIL: {name}: cannot read the drop of {item['name']} from '{item.get('text')}'")
        found[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not found:
        sys.exit(f"IR BUDGET FAIL: {name} gives no drop for any supply net (ir status {check.get('status')})")
    return found


partition, top, limit = drops(sys.argv[1]), drops(sys.argv[2]), float(sys.argv[3])
if set(partition) != set(top):
    sys.exit(f"IR BUDGET FAIL: the levels name different supply nets: {sorted(partition)} and {sorted(top)}")
faults = 0
for net in sorted(partition):
    total = partition[net] + top[net]
    verdict = "within" if total <= limit else "over"
    print(f"{net}: partition {partition[net]:.2f}% + top {top[net]:.2f}% = {total:.2f}%, {verdict} {limit:g}%")
    faults += total > limit
if faults:
    sys.exit(f"IR BUDGET FAIL: {faults} of {len(partition)} rails over {limit:g}%")
print(f"IR BUDGET PASS: every rail within {limit:g}%")
