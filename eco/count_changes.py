#!/usr/bin/env python3
# Standard cells added, removed and resized by an ECO, against the frozen layout and a limit in percent
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|#.*|(?:\\.|[^\s\\])+')

# Arguments of each + field of a component; None takes pairs up to the next field
FIELDS = {"EEQMASTER": [1], "SOURCE": [1], "FIXED": [5], "COVER": [5], "PLACED": [5], "UNPLACED": [0],
          "MASKSHIFT": [1], "HALO": [4, 5], "ROUTEHALO": [3], "WEIGHT": [1], "REGION": [1], "PROPERTY": None}


class Unreadable(Exception):
    pass


def words_of(path):
    """Tokens of the COMPONENTS section, each with its line number."""
    try:
        handle = open(path, errors="surrogateescape")
    except OSError as error:
        raise Unreadable(error.strerror)
    with handle:
        declared = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise Unreadable(f"line {number}: unparsed header: {line.strip()}")
                    declared = int(words[1])
                    yield "COMPONENTS", declared, number
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                yield "END", None, number
                return
            for token in TOKEN.findall(line):
                if not token.startswith("#"):
                    yield "word", token, number
    if declared is None:
        raise Unreadable("no COMPONENTS section")
    raise Unreadable("the COMPONENTS section has no end")


def components(path):
    """Instance name (unescaped) to master, for every component of the DEF."""
    stream = words_of(path)
    _, declared, _ = next(stream, (None, None, None))
    found = {}
    entry = []
    for kind, token, number in stream:
        if kind == "END":
            if entry:
                raise Unreadable(f"line {number}: the section ends inside '{' '.join(entry[:3])}'")
            break
        if token != ";":
            if not entry and token != "-":
                raise Unreadable(f"line {number}: unparsed '{token}' outside a component")
            entry.append(token)
            continue
        name, master = parse(entry, number)
        if name in found:
            raise Unreadable(f"line {number}: component {name} is placed twice")
        found[name] = master
        entry = []
    if declared is None:
        raise Unreadable("no COMPONENTS section")
    if len(found) != declared:
        raise Unreadable(f"{len(found)} components read where the header declares {declared}")
    return found


def parse(entry, number):
    if len(entry) < 3 or entry[0] != "-":
        raise Unreadable(f"line {number}: unparsed component '{' '.join(entry)}'")
    name, master = re.sub(r"\\(.)", r"\1", entry[1]), entry[2]
    index = 3
    while index < len(entry):
        field = entry[index + 1] if entry[index] == "+" and index + 1 < len(entry) else None
        if field not in FIELDS:
            raise Unreadable(f"line {number}: unparsed field '{' '.join(entry[index:index + 2])}' of {name}")
        index += 2
        if FIELDS[field] is None:
            start = index
            while index < len(entry) and entry[index] != "+":
                index += 1
            if (index - start) % 2:
                raise Unreadable(f"line {number}: PROPERTY of {name} has an odd word count")
            continue
        counts = [count for count in FIELDS[field]
                  if index + count <= len(entry) and (index + count == len(entry) or entry[index + count] == "+")]
        if not counts:
            raise Unreadable(f"line {number}: {field} of {name} has the wrong number of values")
        index += counts[0]
    return name, master


def kind(master):
    if not CELL.search(master):
        return "block"
    return "physical" if PHYSICAL.match(master) else "logic"


parser = argparse.ArgumentParser(description="Count the standard cells that an ECO adds, removes or resizes")
parser.add_argument("frozen")
parser.add_argument("eco")
parser.add_argument("limit", type=float, help="most changed instances allowed, in percent of the frozen level's")
parser.add_argument("--list", help="file that receives the changed instances by name")
args = parser.parse_args()

layouts = {}
for role, path in (("frozen", args.frozen), ("eco", args.eco)):
    try:
        layouts[role] = components(path)
    except Unreadable as error:
        sys.exit(f"CHANGES FAIL: cannot read {path}: {error}")
    tally = Counter(kind(master) for master in layouts[role].values())
    blocks = Counter(master for master in layouts[role].values() if kind(master) == "block")
    print(f"{role}: {path}: {len(layouts[role])} components, {tally['logic']} standard cells, "
          f"{tally['physical']} fill, decap and tap cells, blocks {', '.join(f'{m} x{c}' for m, c in sorted(blocks.items())) or 'none'}")

frozen = {name: master for name, master in layouts["frozen"].items() if kind(master) == "logic"}
eco = {name: master for name, master in layouts["eco"].items() if kind(master) == "logic"}
added = sorted(set(eco) - set(frozen))
removed = sorted(set(frozen) - set(eco))
resized = sorted(name for name in set(frozen) & set(eco) if frozen[name] != eco[name])
total = len(added) + len(removed) + len(resized)

if not frozen:
    sys.exit(f"CHANGES FAIL: {args.frozen} holds no standard cells to count against")
if args.list:
    with open(args.list, "w") as handle:
        handle.writelines(f"added {name} {eco[name]}\n" for name in added)
        handle.writelines(f"removed {name} {frozen[name]}\n" for name in removed)
        handle.writelines(f"resized {name} {frozen[name]} {eco[name]}\n" for name in resized)

# Macros and partitions must stay as they were, so a difference there is a fault of its own
blocks = {role: {name: master for name, master in layout.items() if kind(master) == "block"} for role, layout in layouts.items()}
differ = sorted(set(blocks["frozen"].items()) ^ set(blocks["eco"].items()))

share = 100.0 * total / len(frozen)
print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, total {total} of {len(frozen)} "
      f"standard cells: {share:.2f}% (limit {args.limit:g}%)")
for label, names in (("added", added), ("removed", removed), ("resized", resized)):
    if names:
        print(f"  {label}: {', '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
if differ:
    sys.exit(f"CHANGES FAIL: blocks differ between the layouts: {', '.join(f'{n} {m}' for n, m in differ[:5])}")
if share > args.limit:
    sys.exit(f"CHANGES FAIL: {share:.2f}% of the standard cells changed, over {args.limit:g}%")
print(f"CHANGES PASS: {share:.2f}% within {args.limit:g}%")
