#!/usr/bin/env python3
# Updated ASAP7 kit of the change request, derived from the installed kit into a build folder
import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import defaultdict


class KitFault(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="surrogateescape") as handle:
                return handle.read()
        with open(path, errors="surrogateescape") as handle:
            return handle.read()
    except OSError as error:
        raise KitFault(f"cannot read {path}: {error.strerror}")


def write_text(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    if path.endswith(".gz"):
        # mtime 0 keeps the compressed file the same from run to run
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0) as handle:
            handle.write(text.encode(errors="surrogateescape"))
    else:
        with open(path, "w", errors="surrogateescape") as handle:
            handle.write(text)


def like(original, value):
    """The value written in the style of the number it replaces."""
    match = re.fullmatch(r"[-+]?\d\.(\d+)([eE])[-+]?\d+", original)
    if match:
        return f"{value:.{len(match[1])}{match[2]}}"
    return f"{value:.6g}"


# Routing layers of the technology LEF, in order

def routing_layers(path):
    layers = []
    name = kind = width = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) >= 2:
            name, kind, width = words[1], None, None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1].rstrip(";")
        elif name and words[:1] == ["WIDTH"] and width is None:
            width = float(words[1])
        elif name and words[:2] == ["END", name]:
            if kind == "ROUTING":
                layers.append((name, width))
            name = None
    if not layers:
        raise KitFault(f"{path} defines no routing layer")
    return layers


# Routing RC: set_layer_rc per layer and the set_wire_rc averages

def options(words):
    found = {}
    index = 1
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            raise ValueError(word)
        if word in ("-signal", "-clock"):
            found[word] = True
            index += 1
        else:
            found[word] = words[index + 1]
            index += 2
    return found


def derive_wire_rc(path, layers, scale):
    lines = read_text(path).splitlines(keepends=True)
    changed = {}
    averages = {}
    out = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            out.append(line)
            continue
        try:
            settings = options(words)
        except (ValueError, IndexError):
            raise KitFault(f"{path}:{number}: unparsed line: {line.strip()}")
        if words[0] == "set_layer_rc" and "-via" in settings:
            out.append(line)
            continue
        if words[0] == "set_layer_rc" and "-layer" in settings:
            layer = settings["-layer"]
            if layer not in layers:
                out.append(line)
                continue
            if "-capacitance" not in settings:
                raise KitFault(f"{path}:{number}: {layer} has no capacitance to raise")
            key = layer
        elif words[0] == "set_wire_rc" and ("-signal" in settings or "-clock" in settings):
            # With -layer the average is taken from that layer's line, which is raised already
            if "-layer" in settings or "-capacitance" not in settings:
                out.append(line)
                continue
            key = "signal" if "-signal" in settings else "clock"
        else:
            raise KitFault(f"{path}:{number}: unparsed line: {line.strip()}")
        before = settings["-capacitance"]
        after = like(before, float(before) * scale)
        line, count = re.subn(r"(-capacitance\s+)" + re.escape(before) + r"(?=\s|$)", lambda m: m[1] + after, line)
        if count != 1:
            raise KitFault(f"{path}:{number}: cannot place the new capacitance")
        (changed if key in layers else averages)[key] = (settings.get("-resistance", "-"), before, after)
        out.append(line)

    missing = [layer for layer in layers if layer not in changed]
    if missing:
        raise KitFault(f"{path} has no set_layer_rc capacitance for {', '.join(missing)}")
    if "signal" not in averages:
        raise KitFault(f"{path} has no set_wire_rc -signal capacitance")
    return "".join(out), changed, averages


# OpenRCX rules. Each DIST row reads: distance, coupling, fringe (to ground), resistance. RESOVER rows read
# two distances, an unused column and the resistance, so they are never scaled.

FAMILIES = {"RESOVER", "OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}
FLOAT = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def derive_rules(path, routing, layers, scale):
    lines = read_text(path).splitlines(keepends=True)
    if not lines or lines[0].strip() != "Extraction Rules for OpenRCX":
        raise KitFault(f"{path} does not start as OpenRCX rules")
    metals = {index + 1: name for index, (name, _) in enumerate(routing)}
    wanted = {index for index, name in metals.items() if name in layers}
    out = list(lines)
    stats = defaultdict(lambda: {"values": 0, "rows": 0, "sections": set(), "sum": [0.0, 0.0], "new": [0.0, 0.0], "sample": None})
    widths = {}
    family = section = owner = None
    pending = None
    block = None
    number = 1
    while number < len(lines):
        text = lines[number].strip()
        number += 1
        words = text.split()
        where = f"{path}:{number}"
        if block:
            if words == ["END", "DIST"]:
                if block["rows"] != block["count"]:
                    raise KitFault(f"{where}: {block['rows']} rows under '{block['label']}', which promises {block['count']}")
                block = None
                continue
            if len(words) != 4 or not all(re.fullmatch(FLOAT, word) for word in words):
                raise KitFault(f"{where}: unparsed line: {text}")
            block["rows"] += 1
            if block["scaled"]:
                record = stats[metals[block["metal"]]]
                record["rows"] += 1
                record["sections"].add(block["label"])
                values = []
                for column in (1, 2):
                    before = float(words[column])
                    after = f"{before * scale:.6g}" if before else words[column]
                    record["sum"][column - 1] += before
                    record["new"][column - 1] += float(after)
                    record["values"] += bool(before)
                    values.append((words[column], after))
                    words[column] = after
                if record["sample"] is None and block["family"] == "OVER" and float(words[0]) > 0 and values[0][0] != "0":
                    record["sample"] = (block["label"], words[0], values)
                out[number - 1] = " ".join(words) + "\n"
            continue
        if not words or words[0] in ("DIAGMODEL", "LayerCount", "DensityRate", "DensityModel") or words[:2] == ["END", "DensityModel"]:
            if words[:1] == ["LayerCount"] and int(words[1]) != len(routing):
                raise KitFault(f"{where}: {words[1]} layers, where the technology LEF has {len(routing)} routing layers")
            continue
        if words[0] == "WIDTH" and pending:
            if len(words) > 4:
                widths.setdefault(pending, float(words[4]))
            pending = None
            continue
        if words[0] == "DIST" and len(words) == 5 and words[1] == "count" and words[3] == "width" and section:
            block = {"metal": section[0], "family": family, "label": section[1], "count": int(words[2]), "rows": 0,
                     "scaled": section[0] in wanted and family != "RESOVER"}
            section = None
            continue
        if words[0] == "Metal" and len(words) >= 3 and words[1].isdigit():
            index = int(words[1])
            if index not in metals:
                raise KitFault(f"{where}: Metal {index} is beyond the technology LEF's {len(routing)} routing layers")
            rest = words[2:]
            if len(rest) == 1 and rest[0] in FAMILIES:
                family, pending, owner = rest[0], index, index
                continue
            pattern = index == owner and (len(rest) == 2 and rest[0] == family and family != "OVERUNDER") or \
                      (len(rest) == 4 and family == "OVERUNDER" and rest[0] == "OVER" and rest[2] == "UNDER")
            if pattern and all(word.isdigit() for word in rest[1::2]):
                section = (index, text)
                continue
        raise KitFault(f"{where}: unparsed line: {text}")
    if block:
        raise KitFault(f"{path}: the file ends inside '{block['label']}'")

    # Metal N of the rules is the Nth routing layer, so the widths must agree
    for index, width in widths.items():
        name, drawn = routing[index - 1]
        if drawn is not None and abs(width - drawn) > 1e-6:
            raise KitFault(f"{path}: Metal {index} is {width} wide, but {name} of the technology LEF is {drawn}")
    missing = [name for name in layers if not stats[name]["values"]]
    if missing:
        raise KitFault(f"{path} holds no capacitance rows for {', '.join(missing)}")
    return "".join(out), {name: stats[name] for name in layers}


# Liberty: banned SLVT cells

SLVT = "_ASAP7_75t_SL"
AOI_OAI = re.compile(r"^(AOI\d+|OAI\d+|A\d+O\d+A\d+I|O\d+A\d+O\d+I)xp33_")
CELL = re.compile(r'(?m)^([ \t]*)cell[ \t]*\([ \t]*"?([^\s")]+)"?[ \t]*\)[ \t]*\{[ \t]*\n')
FLOP = re.compile(r"(?m)^[ \t]*(ff|ff_bank)[ \t]*\(")
PATTERNS = ["AOI*xp33" + SLVT, "OAI*xp33" + SLVT, "A2O1A1Ixp33" + SLVT, "O2A1O1Ixp33" + SLVT, "DFF*" + SLVT, "SDF*" + SLVT]


def derive_library(path):
    text = read_text(path)
    cells = list(CELL.finditer(text))
    if not cells:
        raise KitFault(f"{path} defines no cell")
    names, banned, kinds = [], [], {}
    pieces, last = [], 0
    for position, match in enumerate(cells):
        indent, name = match[1], match[2]
        body = text[match.end():cells[position + 1].start() if position + 1 < len(cells) else len(text)]
        names.append(name)
        if not name.endswith(SLVT):
            continue
        if AOI_OAI.match(name):
            kinds[name] = "AOI/OAI xp33"
        elif FLOP.search(body):
            kinds[name] = "flip-flop"
        else:
            continue
        banned.append(name)
        pieces += [text[last:match.end()], f"{indent}  dont_use : true ;\n"]
        last = match.end()
        if re.search(r"(?m)^[ \t]*dont_use[ \t]*:", body.split("pin (", 1)[0]):
            raise KitFault(f"{path}: {name} carries a dont_use of its own")
    pieces.append(text[last:])
    return "".join(pieces), names, banned, kinds


def corner_of(path):
    match = re.search(r"_(SS|TT|FF)_", os.path.basename(path))
    return f"the {match[1]} libraries" if match else os.path.basename(path)


def main():
    parser = argparse.ArgumentParser(description="Derive the ECO kit from the installed ASAP7 kit")
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.12)
    parser.add_argument("--layers", default="M2,M3,M4,M5")
    parser.add_argument("libs", nargs="+", help="SLVT Liberty files of every corner")
    args = parser.parse_args()
    layers = args.layers.split(",")

    routing = routing_layers(args.tech_lef)
    unknown = [layer for layer in layers if layer not in dict(routing)]
    if unknown:
        raise KitFault(f"{args.tech_lef} has no routing layer {', '.join(unknown)}")
    wire_rc, layer_rc, averages = derive_wire_rc(args.wire_rc, layers, args.scale)
    rules, rule_stats = derive_rules(args.rcx_rules, routing, layers, args.scale)

    libraries = {}
    by_corner = defaultdict(lambda: defaultdict(set))
    every_slvt = set()
    kinds = {}
    for path in args.libs:
        text, names, banned, found = derive_library(path)
        if not any(name.endswith(SLVT) for name in names):
            raise KitFault(f"{path} holds no SLVT cell")
        kinds.update(found)
        every_slvt.update(name for name in names if name.endswith(SLVT))
        for name in banned:
            by_corner[corner_of(path)][found[name]].add(name)
        libraries[path] = text if banned else None

    # Every corner must ban the same cells, and find some of each kind
    corners = sorted({corner_of(path) for path in args.libs})
    for corner in corners:
        for kind, words in (("AOI/OAI xp33", "AOI or OAI cell of drive xp33"), ("flip-flop", "flip-flop")):
            if not by_corner[corner][kind]:
                raise KitFault(f"no SLVT {words} in {corner}")
        aoi = {name for name in by_corner[corner]["AOI/OAI xp33"] if name.startswith("AOI")}
        oai = {name for name in by_corner[corner]["AOI/OAI xp33"] if name.startswith("OAI")}
        if not aoi or not oai:
            raise KitFault(f"no SLVT {'AOI' if not aoi else 'OAI'} cell of drive xp33 in {corner}")
    banned = sorted(set().union(*(names for corner in corners for names in by_corner[corner].values())))
    for corner in corners:
        own = set().union(*by_corner[corner].values())
        if own != set(banned):
            raise KitFault(f"{corner} lack banned cells {', '.join(sorted(set(banned) - own))}")

    # The pattern list must name exactly the banned cells among the SLVT ones
    matched = {name for name in every_slvt if any(fnmatch.fnmatchcase(name, pattern) for pattern in PATTERNS)}
    if matched != set(banned):
        raise KitFault(f"dont-use patterns differ from the banned list: {', '.join(sorted(matched ^ set(banned)))}")

    out = args.out
    header = f"# Derived by eco/derive_kit.py from {args.wire_rc}: capacitance of {', '.join(layers)} times {args.scale:g}\n"
    write_text(os.path.join(out, os.path.basename(args.wire_rc)), header + wire_rc)
    write_text(os.path.join(out, os.path.basename(args.rcx_rules)), rules)
    copies = []
    for path, text in libraries.items():
        if text is not None:
            copies.append(os.path.join(out, "lib", os.path.basename(path)))
            write_text(copies[-1], text)
    write_text(os.path.join(out, "banned_cells.txt"), "".join(name + "\n" for name in banned))
    write_text(os.path.join(out, "dont_use.txt"), "".join(pattern + "\n" for pattern in PATTERNS))

    # Summary, written last because make takes it as the kit's target
    report = [f"Kit derived from {os.path.dirname(os.path.abspath(args.wire_rc))}: capacitance of "
              f"{', '.join(layers)} times {args.scale:g}", "", "Routing RC (set_layer_rc, resistance unchanged)",
              f"{'layer':12} {'resistance':>12} {'capacitance':>12} {'after':>12}"]
    for layer in layers:
        resistance, before, after = layer_rc[layer]
        report.append(f"{layer:12} {resistance:>12} {before:>12} {after:>12}")
    for key, (resistance, before, after) in averages.items():
        report.append(f"{'wire ' + key:12} {resistance:>12} {before:>12} {after:>12}")
    report += ["", "Extraction rules (coupling and ground columns of every OVER, UNDER, OVERUNDER and DIAGUNDER row; "
               "RESOVER and other layers unchanged)",
               f"{'layer':8} {'sections':>8} {'rows':>6} {'values':>6} {'coupling':>9} {'ground':>9}  sample row (distance: coupling, ground)"]
    for layer in layers:
        record = rule_stats[layer]
        ratios = [new / old if old else 1.0 for old, new in zip(record["sum"], record["new"])]
        label, distance, values = record["sample"] or ("-", "-", [("-", "-"), ("-", "-")])
        report.append(f"{layer:8} {len(record['sections']):>8} {record['rows']:>6} {record['values']:>6} {ratios[0]:>9.5f} {ratios[1]:>9.5f}  "
                      f"{label}, {distance}: {values[0][0]} -> {values[0][1]}, {values[1][0]} -> {values[1][1]}")
    report += ["", f"Banned cells ({len(banned)}), dont_use in {len(copies)} Liberty copies"]
    for kind in ("AOI/OAI xp33", "flip-flop"):
        names = [name for name in banned if kinds[name] == kind]
        report.append(f"{kind} ({len(names)}): {' '.join(names)}")
    report.append("Latches (DHL, DLL) and clock gates (ICG) are not flip-flops and stay usable.")
    report += ["", "Liberty copies:"] + [f"  {copy}" for copy in copies]
    report += ["Unchanged SLVT libraries:"] + [f"  {path}" for path, text in libraries.items() if text is None]
    write_text(os.path.join(out, "summary.txt"), "\n".join(report) + "\n")
    print("\n".join(report))
    print(f"KIT DONE: {out}")


if __name__ == "__main__":
    try:
        main()
    except KitFault as fault:
        sys.exit(f"KIT FAIL: {fault}")
