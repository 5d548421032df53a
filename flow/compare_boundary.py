#!/usr/bin/env python3
"""Compare the slack through each partition pin as the top reads it from the partition's timing views with
the slack that flat timing gives. A view must not read any pin better than flat timing does.

A path that starts or ends at a top-level port is timed against the register that the constraints find at
the clock's mean arrival. With the partitions as views that register lies in the top, in flat timing it
can lie in a partition, so such paths get a tolerance of their own.

usage: compare_boundary.py REGISTER_TOLERANCE_PS PORT_TOLERANCE_PS LABEL:CHECK:VIEWS.csv:FLAT.csv ...
CHECK is setup or hold. Each CSV holds pin,direction,setup_ps,hold_ps,setup_at_port,hold_at_port.
"""
import csv
import sys


def read(path):
    slacks = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames != ["pin", "direction", "setup_ps", "hold_ps", "setup_at_port", "hold_at_port"]:
            raise SystemExit(f"BOUNDARY COMPARE FAIL: {path} has the columns {rows.fieldnames}")
        for row in rows:
            slacks[row["pin"]] = row
    if not slacks:
        raise SystemExit(f"BOUNDARY COMPARE FAIL: {path} lists no pin")
    return slacks


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    tolerances = {False: float(sys.argv[1]), True: float(sys.argv[2])}
    failures = []
    print(f"{'case':<14} {'pins':<7} {'views ps':>9} {'flat ps':>9}  worst views minus flat on one pin")
    for argument in sys.argv[3:]:
        label, check, views_path, flat_path = argument.split(":")
        column = {"setup": "setup_ps", "hold": "hold_ps"}[check]
        port_column = {"setup": "setup_at_port", "hold": "hold_at_port"}[check]
        views = read(views_path)
        flat = read(flat_path)
        if set(views) != set(flat):
            failures.append(f"{label}: the pin lists differ ({len(set(views) ^ set(flat))} pins)")
            continue
        for direction, name in (("input", "into"), ("output", "out of")):
            worst_views = worst_flat = None
            optimism = {False: None, True: None}
            for pin, row in views.items():
                if row["direction"] != direction:
                    continue
                view_slack = row[column]
                flat_slack = flat[pin][column]
                if view_slack == "" and flat_slack == "":
                    continue
                if view_slack == "" or flat_slack == "":
                    side = "views" if view_slack == "" else "flat timing"
                    failures.append(f"{label}: {pin} has no {check} path in {side}")
                    continue
                view_slack = float(view_slack)
                flat_slack = float(flat_slack)
                worst_views = view_slack if worst_views is None else min(worst_views, view_slack)
                worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
                at_port = "1" in (row[port_column], flat[pin][port_column])
                if optimism[at_port] is None or view_slack - flat_slack > optimism[at_port][0]:
                    optimism[at_port] = (view_slack - flat_slack, pin)
                if view_slack > flat_slack + tolerances[at_port]:
                    kind = "a port path" if at_port else "a register path"
                    failures.append(f"{label}: {pin} reads {view_slack:+.1f} ps from the views, "
                                    f"{flat_slack:+.1f} ps flat, on {kind}")
            if worst_views is None:
                failures.append(f"{label}: no {check} path {name} a partition")
                continue
            spread = "; ".join(f"{'ports' if at_port else 'registers'} {value[0]:+.1f} ps at {value[1]}"
                               for at_port, value in optimism.items() if value)
            print(f"{label:<14} {name:<7} {worst_views:>+9.1f} {worst_flat:>+9.1f}  {spread}")
    if failures:
        for failure in failures[:20]:
            print(failure)
        print(f"BOUNDARY COMPARE FAIL: {len(failures)} pins or cases read better from the views than flat "
              f"by over {tolerances[False]} ps on register paths or {tolerances[True]} ps on port paths, or lack a path")
        sys.exit(1)
    print(f"BOUNDARY COMPARE PASS: no pin reads better from the views than flat by over {tolerances[False]} ps "
          f"on register paths or {tolerances[True]} ps on port paths")


if __name__ == "__main__":
    main()
