#!/usr/bin/env python3
"""Hold an ECO layout that changes no cell to its frozen start: the two DEFs must be the same, section by
section, so that the outline, pins, pin order, ports, cells and wires are all kept.

usage: check_kept.py FROZEN.def ECO.def
"""
import re
import sys


def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"KEPT FAIL: cannot read {path} ({error.strerror})")
    found = {}
    for name in ("DIEAREA", "PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
        if name == "DIEAREA":
            match = re.search(r"^DIEAREA .*?;", text, re.M)
        else:
            match = re.search(rf"^{name} \d+ ;.*?^END {name}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"KEPT FAIL: {path} has no {name} section")
        found[name] = match.group(0)
    return text, found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    frozen_text, frozen = sections(sys.argv[1])
    eco_text, eco = sections(sys.argv[2])
    differing = [name for name in frozen if frozen[name] != eco[name]]
    if differing or frozen_text != eco_text:
        print(f"KEPT FAIL: {sys.argv[2]} differs from {sys.argv[1]} in "
              f"{', '.join(differing) if differing else 'text outside the compared sections'}")
        sys.exit(1)
    print(f"KEPT PASS: {sys.argv[2]} equals {sys.argv[1]} (outline, pins, cells, nets and supply nets)")


if __name__ == "__main__":
    main()
