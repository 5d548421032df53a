#!/usr/bin/env python3
# Weight-set turnaround printed by the top's bench runs, in microseconds at the core clock, against a limit
import re
import sys

# Each kind of line: how it starts, and its whole form. Frame lines give TURNAROUND (the register) and the
# bound seen at the ports, which is up to about 40 cycles later; the larger counts.
KINDS = [
    ("figure", r"FIGURE turnaround_cycles", r"FIGURE turnaround_cycles (-?\d+)$"),
    ("frame", r"note: frame \d+ last beat", r"note: frame \d+ last beat at \d+, TURNAROUND (-?\d+), at the ports at most (-?\d+),"),
    ("stalled pass", r"note: pass stalled", r"note: pass stalled for \d+ cycles .*turnaround of the waiting frame (-?\d+) cycles"),
]

period_ns = float(sys.argv[1])
limit_us = float(sys.argv[2])
logs = sys.argv[3:]
faults = []
worst = (-1, "")
for name in logs:
    try:
        with open(name) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {name}: {error}")
        continue
    if "BENCH PASS" not in lines:
        faults.append(f"{name}: the run did not end with BENCH PASS")

    figures = []
    for number, line in enumerate(lines, 1):
        for kind, start, form in KINDS:
            if not re.match(start, line):
                continue
            match = re.match(form, line)
            if not match:
                faults.append(f"{name}:{number}: cannot read '{line}'")
                continue
            figures.append((max(int(value) for value in match.groups()), f"{kind} on line {number}"))
    figures = [figure for figure in figures if figure[0] >= 0]
    if not figures:
        faults.append(f"{name}: no turnaround figure")
        continue

    cycles, source = max(figures)
    print(f"{name}: {len(figures)} figures, worst {cycles} cycles ({source}), {cycles * period_ns / 1000:.2f} us")
    if cycles > worst[0]:
        worst = (cycles, name)

if not logs:
    faults.append("no bench log given")
worst_us = worst[0] * period_ns / 1000
if worst[0] >= 0 and worst_us > limit_us:
    faults.append(f"turnaround {worst[0]} cycles = {worst_us:.3f} us in {worst[1]}, above {limit_us:g} us")
if faults:
    print(f"TURNAROUND FAIL {len(faults)}")
    for text in faults:
        print(f"  {text}")
    sys.exit(1)
print(f"TURNAROUND PASS: worst {worst[0]} cycles = {worst_us:.2f} us at {period_ns} ns, within {limit_us:g} us ({worst[1]})")
