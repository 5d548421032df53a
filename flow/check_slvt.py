#!/usr/bin/env python3
# SLVT share of the standard cells in each level's flat netlist, against a limit in percent
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter"}


def masters(name):
    with open(name) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, not one flat level")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    found = Counter()
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if tokens and tokens[0] not in KEYWORDS:
            found[tokens[0]] += 1
    return modules[0], found


limit = float(sys.argv[1])
faults = 0
for name in sys.argv[2:]:
    try:
        level, found = masters(name)
    except (OSError, ValueError, IndexError) as error:
        print(f"SLVT FAIL: cannot read {name}: {error}")
        faults += 1
        continue

    # Fill, decap and tap cells carry no function and are not counted
    cells = sum(count for master, count in found.items() if CELL.search(master) and not PHYSICAL.match(master))
    slvt = sum(count for master, count in found.items() if master.endswith("_SL") and not PHYSICAL.match(master))
    physical = sum(count for master, count in found.items() if CELL.search(master) and PHYSICAL.match(master))
    blocks = sorted(f"{master} x{count}" for master, count in found.items() if not CELL.search(master))
    if cells == 0:
        print(f"SLVT FAIL: {name} holds no standard cells")
        faults += 1
        continue
    share = 100.0 * slvt / cells
    verdict = "within" if share <= limit else "over"
    print(f"{level}: {slvt} SLVT of {cells} cells, {share:.2f}%, {verdict} {limit:g}% "
          f"({physical} fill, decap and tap cells not counted; blocks {', '.join(blocks) or 'none'})")
    faults += share > limit

if len(sys.argv) < 3:
    print("SLVT FAIL: no netlist given")
    faults += 1
if faults:
    sys.exit(f"SLVT FAIL: {faults} of {max(len(sys.argv) - 2, 1)} levels over {limit:g}% or unreadable")
print(f"SLVT PASS: every level within {limit:g}%")
