#!/usr/bin/env python3
"""Write a copy of a LEF abstract with the first RECT of one pin moved in y, as a layout whose pin no
longer lands where chip integration routes to.

usage: moved_pin.py ABSTRACT.lef MOVED.lef PIN [DY_UM]
"""
import re
import sys
from decimal import Decimal


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    source, target, pin = sys.argv[1:4]
    offset = Decimal(sys.argv[4]) if len(sys.argv) == 5 else Decimal("0.048")
    with open(source) as handle:
        lines = handle.read().split("\n")

    inside = False
    moved = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            found = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found is None:
                raise SystemExit(f"unexpected RECT of pin {pin}: {line.strip()}")
            x1, y1, x2, y2 = (Decimal(value) for value in found.groups()[1:])
            lines[index] = f"{found.group(1)}{x1} {y1 + offset} {x2} {y2 + offset} ;"
            moved = (line.strip(), lines[index].strip())
            break
    if moved is None:
        raise SystemExit(f"no RECT of pin {pin} in {source}")

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin {pin}: {moved[0]} moved to {moved[1]}")


if __name__ == "__main__":
    main()
