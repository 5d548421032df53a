#!/usr/bin/env python3
"""Compare the timing through each partition pin as the top reads it from the partition's timing views with
what flat timing gives. A view must not read any pin better than flat timing does.

Each pin is compared by the slack of its worst path. A path that starts or ends at a top-level port is
timed against the register that the constraints find at the core clock's mean arrival, and that register
lies in the top when the partitions are views but can lie in a partition in flat timing. The slack of such
a path is taken relative to that register's clock arrival (late for setup launches and hold captures, early
otherwise), which each file gives in its first row. The clock reconvergence credit against that register
still differs, so port paths get a tolerance of their own.

usage: compare_boundary.py REGISTER_TOLERANCE_PS PORT_TOLERANCE_PS LABEL:CHECK:VIEWS.csv:FLAT.csv ...
CHECK is setup or hold. Each CSV holds pin,direction,check,slack_ps,arrival_ps,required_ps,port.
"""
import csv
import sys

COLUMNS = ["pin", "direction", "check", "slack_ps", "arrival_ps", "required_ps", "port"]


def read(path, check):
    rows = {}
    reference = None
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"BOUNDARY COMPARE FAIL: {path} has the columns {reader.fieldnames}")
        for row in reader:
            if row["pin"] == "reference":
                reference = (float(row["arrival_ps"]), float(row["required_ps"]))
            elif row["check"] == check:
                rows[row["pin"]] = row
    if not rows or reference is None:
        raise SystemExit(f"BOUNDARY COMPARE FAIL: {path} lists no pin for {check} or no reference register")
    return rows, reference


def relative_slack(check, row, reference):
    """The slack of the pin's worst path, relative to the reference register where the path has a port"""
    late, early = reference
    shift = {("setup", "start"): late, ("setup", "end"): -early, ("hold", "start"): -early, ("hold", "end"): late,
             ("setup", "none"): 0.0, ("hold", "none"): 0.0}
    return float(row["slack_ps"]) + shift[(check, row["port"])]


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    tolerances = {"register": float(sys.argv[1]), "port": float(sys.argv[2])}
    failures = []
    print(f"{'case':<14} {'pins':<7} {'views ps':>9} {'flat ps':>9}  worst reading of the views against flat")
    for argument in sys.argv[3:]:
        label, check, views_path, flat_path = argument.split(":")
        views, views_reference = read(views_path, check)
        flat, flat_reference = read(flat_path, check)
        if set(views) != set(flat):
            failures.append(f"{label}: the pin lists differ ({len(set(views) ^ set(flat))} pins)")
            continue
        for direction, name in (("input", "into"), ("output", "out of")):
            worst_views = worst_flat = None
            worst = None
            for pin, view in views.items():
                if view["direction"] != direction:
                    continue
                if view["slack_ps"] == "" and flat[pin]["slack_ps"] == "":
                    continue
                if view["slack_ps"] == "" or flat[pin]["slack_ps"] == "":
                    side = "the views" if view["slack_ps"] == "" else "flat timing"
                    failures.append(f"{label}: {pin} has no {check} path in {side}")
                    continue
                view_slack = float(view["slack_ps"])
                flat_slack = float(flat[pin]["slack_ps"])
                worst_views = view_slack if worst_views is None else min(worst_views, view_slack)
                worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
                if view["port"] != flat[pin]["port"]:
                    failures.append(f"{label}: {pin}: the worst paths differ in their ports "
                                    f"({view['port']} against {flat[pin]['port']})")
                    continue
                better = (relative_slack(check, view, views_reference)
                          - relative_slack(check, flat[pin], flat_reference))
                compared = "slack" if view["port"] == "none" else "slack from the reference"
                if worst is None or better > worst[0]:
                    worst = (better, compared, pin)
                if better > tolerances["register" if view["port"] == "none" else "port"]:
                    failures.append(f"{label}: {pin} reads {better:+.1f} ps better from the views than flat, "
                                    f"by its {compared}")
            if worst_views is None:
                failures.append(f"{label}: no {check} path {name} a partition")
                continue
            print(f"{label:<14} {name:<7} {worst_views:>+9.1f} {worst_flat:>+9.1f}  "
                  f"{worst[0]:+.1f} ps by {worst[1]} at {worst[2]}")
    if failures:
        for failure in failures[:20]:
            print(failure)
        print(f"BOUNDARY COMPARE FAIL: {len(failures)} pins or cases read better from the views than flat "
              f"by over {tolerances['register']} ps on register paths or {tolerances['port']} ps on port paths, "
              f"or lack a path")
        sys.exit(1)
    print(f"BOUNDARY COMPARE PASS: no pin reads better from the views than flat by over {tolerances['register']} ps "
          f"on register paths or {tolerances['port']} ps on port paths")


if __name__ == "__main__":
    main()
