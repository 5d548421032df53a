#!/usr/bin/env python3
# Instances of banned cells in structural Verilog netlists
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|`[^\n]*|\"(?:\\.|[^\"\\])*\"|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}


class Unreadable(Exception):
    pass


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match[0]
        if token.startswith(("//", "/*", "`")):
            continue
        yield token, match.start()


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def statement(stream, first):
    """Tokens up to the semicolon that ends a statement, brackets balanced."""
    words, depth = [first], 0
    for token, _ in stream:
        words.append(token)
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            return words
    raise Unreadable("the file ends inside a statement")


def group(words, index):
    """Index just past the bracketed group that starts at words[index]."""
    depth = 0
    for position in range(index, len(words)):
        if words[position] in "([{":
            depth += 1
        elif words[position] in ")]}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Unreadable("unbalanced brackets")


def instances(words):
    """Instance names of one instantiation: MASTER [#(...)] NAME [range] (...) {, NAME [range] (...)} ;"""
    index = 1
    if words[index] == "#":
        index = group(words, index + 1)
    names = []
    while True:
        name = words[index]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
            raise ValueError(name)
        index += 1
        if words[index] == "[":
            index = group(words, index)
        if words[index] != "(":
            raise ValueError(words[index])
        index = group(words, index)
        names.append(name)
        if words[index] == ";":
            return names
        if words[index] != ",":
            raise ValueError(words[index])
        index += 1


def masters(path):
    try:
        with open(path, errors="surrogateescape") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(error.strerror)
    stream = tokens_of(text)
    found, modules, inside = Counter(), [], False
    for token, start in stream:
        if token == "module" and not inside:
            words = statement(stream, token)
            modules.append(words[1])
            inside = True
        elif token == "endmodule" and inside:
            inside = False
        elif inside and token in DECLARATIONS:
            statement(stream, token)
        elif inside and re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token) and token not in ("always", "initial", "generate", "function", "task"):
            words = statement(stream, token)
            try:
                found[token] += len(instances(words))
            except (ValueError, IndexError):
                raise Unreadable(f"line {line_of(text, start)}: unparsed statement: {' '.join(words[:8])}")
        else:
            raise Unreadable(f"line {line_of(text, start)}: unparsed '{token}', not a structural netlist")
    if inside:
        raise Unreadable("the file ends inside a module")
    if not modules:
        raise Unreadable("no module")
    return modules, found


if len(sys.argv) < 3:
    sys.exit("usage: check_banned.py NETLIST... BANNED_LIST")
*netlists, listing = sys.argv[1:]
try:
    with open(listing) as handle:
        banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
except OSError as error:
    sys.exit(f"BANNED FAIL: cannot read the banned list {listing}: {error.strerror}")
if not banned:
    sys.exit(f"BANNED FAIL: the banned list {listing} is empty")

faults = 0
totals = Counter()
for path in netlists:
    try:
        modules, found = masters(path)
    except Unreadable as error:
        print(f"BANNED FAIL: cannot read {path}: {error}")
        faults += 1
        continue
    cells = sum(count for master, count in found.items() if CELL.search(master))
    physical = sum(count for master, count in found.items() if CELL.search(master) and PHYSICAL.match(master))
    hits = {master: count for master, count in found.items() if master in banned}
    blocks = sorted(f"{master} x{count}" for master, count in found.items() if not CELL.search(master))
    if cells == 0:
        print(f"BANNED FAIL: {path} holds no standard cells")
        faults += 1
        continue
    print(f"{path} ({', '.join(modules)}): {sum(hits.values())} banned of {cells} standard cells "
          f"({physical} of them fill, decap and tap); blocks {', '.join(blocks) or 'none'}")
    for master in sorted(hits):
        print(f"  {master:32} {hits[master]}")
    totals.update(hits)
    faults += bool(hits)

if totals:
    print("Banned instances by cell, all netlists:")
    for master in sorted(totals):
        print(f"  {master:32} {totals[master]}")
if faults:
    sys.exit(f"BANNED FAIL: {sum(totals.values())} banned instances; {faults} of {len(netlists)} netlists fail")
print(f"BANNED PASS: no instance of the {len(banned)} banned cells in {len(netlists)} netlists")
