#!/usr/bin/env python3
"""Compare two builds' standard-cell power by class as energy per core cycle: internal and switching power
times the period, leakage apart in mW. Reads the tables that power_classes.py prints.

usage: energy_per_cycle.py LIMIT_PCT REFERENCE.log:PERIOD_NS NEW.log:PERIOD_NS
Classes whose dynamic energy per cycle differs by over LIMIT_PCT are listed at the end.
"""
import re
import sys

TOTALS = ("standard cells", "memories", "partitions", "all instances")
ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\S+)$")


def fail(message):
    print(f"ENERGY FAIL: {message}")
    sys.exit(1)


def read(argument):
    path, _, period = argument.rpartition(":")
    try:
        period = float(period)
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        fail(f"cannot read {argument}: {error}")
    rows = {}
    started = done = False
    for line in lines:
        if line.startswith("class "):
            started = True
            continue
        if line.startswith("POWER CLASSES DONE"):
            done = True
            break
        if not started or not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        name, cells, internal, switching, leakage = match.group(1), *match.groups()[1:5]
        rows[name] = (int(cells), float(internal) + float(switching), float(leakage))
    if not done or "standard cells" not in rows:
        fail(f"{path} has no finished table with a standard-cell total")
    return path, period, rows


def main():
    if len(sys.argv) != 4:
        fail("usage: energy_per_cycle.py LIMIT_PCT REFERENCE.log:PERIOD_NS NEW.log:PERIOD_NS")
    limit = float(sys.argv[1])
    old_path, old_period, old = read(sys.argv[2])
    new_path, new_period, new = read(sys.argv[3])
    if set(old) != set(new):
        fail(f"the tables name different classes: {sorted(set(old) ^ set(new))}")
    print(f"dynamic energy per cycle in pJ, leakage in mW: {old_path} at {old_period} ns against {new_path} at {new_period} ns")
    print(f"{'class':<30} {'cells':>7} {'pJ':>8} {'cells':>7} {'pJ':>8} {'change':>8} {'leakage':>8} {'leakage':>8}")
    over = []
    for name in old:
        old_cells, old_power, old_leakage = old[name]
        new_cells, new_power, new_leakage = new[name]
        old_energy = old_power * old_period
        new_energy = new_power * new_period
        if old_energy > 0:
            change = f"{100 * (new_energy - old_energy) / old_energy:+.1f}%"
            if abs(new_energy - old_energy) > limit / 100 * old_energy and name not in TOTALS:
                over.append(f"{name} {change}")
        else:
            change = "-" if new_energy == 0 else "new"
            if new_energy > 0 and name not in TOTALS:
                over.append(f"{name} new")
        print(f"{name:<30} {old_cells:>7} {old_energy:>8.3f} {new_cells:>7} {new_energy:>8.3f} {change:>8} "
              f"{old_leakage:>8.4f} {new_leakage:>8.4f}")
    print(f"classes over {limit:g}%: {', '.join(over) if over else 'none'}")
    print("ENERGY DONE")


if __name__ == "__main__":
    main()
