#!/usr/bin/env python3
"""Write copies of the top's and the partition's SPEF in which the coupling capacitance of the few nets of
one path with the most coupling is multiplied, as a layout where that path runs beside long aggressors.
Both entries of each coupling pair are scaled, and the total on each touched net's D_NET line follows.

usage: coupled_path.py PATH_NETS TOP.spef PARTITION.spef OUT_PREFIX [COUNT] [SCALE]

PATH_NETS holds one net a line, "top NAME" or "partition NAME", as the crosstalk timing writes it. The
copies are OUT_PREFIX_top.spef and OUT_PREFIX_partition.spef.
"""
import re
import sys


def read_spef(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("*D_NET ")
    if start < 0:
        raise SystemExit(f"no D_NET in {path}")
    names = {}
    for index, name in re.findall(r"^(\*\d+) (\S+)$", text[:start], re.M):
        names[index] = name.replace("\\", "")
    return text[:start], [block for block in re.split(r"(?m)^(?=\*D_NET )", text[start:]) if block], names


def owner(node):
    return node.rsplit(":", 1)[0]


def caps(block):
    """Ground and coupling capacitance of one D_NET block, in the file's unit."""
    ground = coupling = 0.0
    inside = False
    for line in block.split("\n"):
        if line == "*CAP":
            inside = True
        elif line.startswith("*"):
            inside = False
        elif inside:
            fields = line.split()
            if len(fields) == 4:
                coupling += float(fields[3])
            elif len(fields) == 3:
                ground += float(fields[2])
    return ground, coupling


class Level:
    def __init__(self, source):
        self.source = source
        self.header, self.blocks, names = read_spef(source)
        self.unit = re.search(r"^\*C_UNIT (.+)$", self.header, re.M)
        self.by_name = {}
        for number, block in enumerate(self.blocks):
            index = block.split(None, 2)[1]
            self.by_name[names.get(index, index)] = number

    def coupling(self, name):
        if name not in self.by_name:
            raise SystemExit(f"net {name} is not in {self.source}")
        return caps(self.blocks[self.by_name[name]])[1]

    def scale(self, target, chosen, scale):
        # Every node of the chosen nets, so that the neighbours' entries of each pair scale too
        nodes = set()
        indices = set()
        for name in chosen:
            block = self.blocks[self.by_name[name]]
            indices.add(block.split(None, 2)[1])
            nodes.update(re.findall(r"^\*[IP] (\S+)", block, re.M))

        touched = 0
        for number, block in enumerate(self.blocks):
            lines = block.split("\n")
            inside = False
            added = 0.0
            for position, line in enumerate(lines):
                if line == "*CAP":
                    inside = True
                    continue
                if line.startswith("*"):
                    inside = False
                    continue
                fields = line.split()
                if inside and len(fields) == 4:
                    ends = fields[1:3]
                    if any(owner(node) in indices or node in nodes for node in ends):
                        value = float(fields[3])
                        lines[position] = f"{fields[0]} {ends[0]} {ends[1]} {value * scale:g}"
                        added += value * (scale - 1)
                        touched += 1
            if added:
                first = lines[0].split()
                lines[0] = " ".join(first[:2] + [f"{float(first[2]) + added:g}"] + first[3:])
                self.blocks[number] = "\n".join(lines)

        with open(target, "w") as handle:
            handle.write(self.header + "".join(self.blocks))
        print(f"{target}: {touched} coupling entries scaled by {scale:g}")


def main():
    if len(sys.argv) not in (5, 6, 7):
        raise SystemExit(__doc__)
    path_nets, top_spef, partition_spef, prefix = sys.argv[1:5]
    count = int(sys.argv[5]) if len(sys.argv) > 5 else 3
    scale = float(sys.argv[6]) if len(sys.argv) > 6 else 20.0

    wanted = {"top": [], "partition": []}
    with open(path_nets) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in wanted:
                raise SystemExit(f"unexpected line in {path_nets}: {line.strip()}")
            wanted[fields[0]].append(fields[1])
    if not wanted["top"] and not wanted["partition"]:
        raise SystemExit(f"no nets in {path_nets}")

    levels = {"top": Level(top_spef), "partition": Level(partition_spef)}
    units = {level.unit.group(1).strip() if level.unit else None for level in levels.values()}
    if len(units) != 1 or None in units:
        raise SystemExit(f"the two files do not share one capacitance unit: {units}")
    ranked = sorted(((levels[level].coupling(name), level, name) for level in wanted for name in wanted[level]),
                    reverse=True)
    chosen = {"top": [], "partition": []}
    for coupling, level, name in ranked[:count]:
        print(f"{level} net {name}: coupling {coupling:g} scaled by {scale:g}")
        chosen[level].append(name)
    for level in levels:
        levels[level].scale(f"{prefix}_{level}.spef", chosen[level], scale)

if __name__ == "__main__":
    main()
