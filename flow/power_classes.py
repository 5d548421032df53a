#!/usr/bin/env python3
# Power of one level's instances by class, from sign-off's table of instances
import argparse
import csv
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = COLUMNS[2:]

# Classes of cells that the flow creates: name and master patterns in the order of the flow. These and the
# rules in synthesized_class follow the cell classes of the layout (flow/cell_classes.tcl), which is the
# authority: a change there must be made here too.
CREATED = [
    ("tap cells", r"^TAP_TAPCELL_ROW_\d+_", r"^TAPCELL_"),
    ("end cells", r"^PHY_EDGE_ROW_\d+_", r"^TAPCELL_"),
    ("port buffers", r"^(input|output)\d+$", r"^BUF"),
    ("scan output buffers", r"^scan_out_buffer_\d+$", r"^BUF"),
    ("tie cells", r"_\d+$", r"^TIE(HI|LO)x"),
    ("clock tree", r"^clkbuf_", r"^(BUF|INV)"),
    ("memory clock buffers", r"^memory_clock_\d+_driver$", r"^BUF"),
    ("partition clock delay", r"^u_partition\d+_clock_delay\d*$", r"^BUF"),
    ("slew and capacitance repair", r"^(load_slew|max_cap)\d+$", r"."),
    ("wire length repair", r"^max_length\d+$", r"."),
    ("fanout repair", r"^(split|fanout)\d+$", r"."),
    ("setup buffering", r"^rebuffer\d+$", r"."),
    ("setup gate clones", r"^clone\d+$", r"."),
    ("setup logic rebuilt", r"^remap\d+$", r"."),
    ("hold buffers", r"^hold\d+$", r"."),
    ("fill", r"^FILLER_", r"^FILLER"),
    ("decap", r"^FILLER_", r"^DECAP"),
]
SYNTHESIZED = ["logic", "flops", "clock gates", "latches", "synthesized ties"]
BLOCKS = ["memories", "partitions"]
ORDER = SYNTHESIZED + [created[0] for created in CREATED] + BLOCKS

# The layout's classes take synthesized instances from the synthesized netlist. Here they are told by the
# names that synthesis gives: numbered cells, flattened hierarchy and register names, and blocks, which
# only the RTL places. Tie cells of the flow take a register's name with a number appended, which no
# synthesized name ends in.
SYNTHESIZED_NAME = r"^_\d+_$|^(?!.*_\d+$).*[.$]"
STANDARD_CELL = r"_ASAP7_75t_\w+$"
SEQUENTIAL = r"^(DFF|SDF|ASYNC_DFF)"

# Buffers that the placement scripts put on ports that port buffering passes over. The layout matches
# the stem against the level's ports, which this table lacks, so any word stem is taken.
PORT_STEM_BUFFER = (r"^[A-Za-z]\w*input\d*$", r"^BUF")


class PowerError(Exception):
    pass


def synthesized_class(name, master):
    block = re.search(STANDARD_CELL, master) is None
    if not block and not re.search(SYNTHESIZED_NAME, name):
        return None
    if block:
        return "memories" if master.startswith("fakeram") else "partitions"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(DHL|DLL)", master):
        return "latches"
    if re.match(SEQUENTIAL, master):
        return "flops"
    if re.match(r"^TIE(HI|LO)x", master):
        return "synthesized ties"
    return "logic"


def classes_of(name, master):
    found = []
    synthesized = synthesized_class(name, master)
    if synthesized:
        found.append(synthesized)
    for cell_class, name_pattern, master_pattern in CREATED:
        if re.search(name_pattern, name) and re.search(master_pattern, master):
            found.append(cell_class)
    if re.search(PORT_STEM_BUFFER[0], name) and re.search(PORT_STEM_BUFFER[1], master):
        found.append("port buffers")
    return found


def read_instances(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except (OSError, UnicodeDecodeError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    if not rows:
        raise PowerError(f"{path} is empty")
    header = rows[0]
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise PowerError(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}

    instances = []
    seen = set()
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(header):
            raise PowerError(f"{path} line {number} has {len(row)} fields, the header {len(header)}")
        name = row[index["instance"]]
        master = row[index["cell"]]
        if not name or not master:
            raise PowerError(f"{path} line {number} has no instance or cell")
        if name in seen:
            raise PowerError(f"{path} line {number} repeats instance {name}")
        seen.add(name)
        values = []
        for column in POWER_COLUMNS:
            text = row[index[column]]
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise PowerError(f"{path} line {number}: {column} '{text}' of {name} is not a number")
            values.append(value)
        instances.append((name, master, values))
    if not instances:
        raise PowerError(f"{path} holds no instances")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Power of a level's instances by class")
    parser.add_argument("level")
    parser.add_argument("instances")
    parser.add_argument("--classes", help="write the class of every instance to this CSV")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        instances = read_instances(arguments.instances)
    except PowerError as error:
        print(f"POWER CLASSES FAIL: {level}: {error}")
        return 1

    # Every instance in exactly one class
    count = {cell_class: 0 for cell_class in ORDER}
    power = {cell_class: [0.0] * len(POWER_COLUMNS) for cell_class in ORDER}
    assigned = []
    faults = []
    for name, master, values in instances:
        found = classes_of(name, master)
        if len(found) != 1:
            which = f"in {len(found)} classes ({', '.join(found)})" if found else "in no class"
            faults.append(f"{name} ({master}) falls {which}")
            continue
        cell_class = found[0]
        count[cell_class] += 1
        power[cell_class] = [total + value for total, value in zip(power[cell_class], values)]
        assigned.append((name, master, cell_class))
    if faults:
        for text in faults[:30]:
            print(f"  {text}")
        print(f"POWER CLASSES FAIL: {level}: {len(faults)} of {len(instances)} instances not in exactly one "
              f"class, first {faults[0]}")
        return 1

    # Table in mW; shares of the standard cells' total
    cells = [cell_class for cell_class in ORDER if cell_class not in BLOCKS]
    cell_count = sum(count[cell_class] for cell_class in cells)
    cell_power = [sum(power[cell_class][column] for cell_class in cells) for column in range(len(POWER_COLUMNS))]
    all_power = [sum(power[cell_class][column] for cell_class in ORDER) for column in range(len(POWER_COLUMNS))]
    cell_total = cell_power[-1]

    def line(label, number, values, share):
        figures = " ".join(f"{value * 1000:10.4f}" for value in values)
        share_text = "-" if share is None else f"{share:.1f}"
        return f"{label:<30} {number:7d} {figures} {share_text:>6}"

    print(f"\npower of {level} by class, in mW, from {arguments.instances}")
    print(f"{'class':<30} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>6}")
    for cell_class in cells:
        share = 100 * power[cell_class][-1] / cell_total if cell_total > 0 else None
        print(line(cell_class, count[cell_class], power[cell_class], share))
    print(line("standard cells", cell_count, cell_power, 100.0 if cell_total > 0 else None))
    for cell_class in BLOCKS:
        print(line(cell_class, count[cell_class], power[cell_class], None))
    print(line("all instances", len(instances), all_power, None))

    if arguments.classes:
        try:
            with open(arguments.classes, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["instance", "cell", "class"])
                writer.writerows(assigned)
        except OSError as error:
            print(f"POWER CLASSES FAIL: {level}: cannot write {arguments.classes}: {error}")
            return 1

    used = sum(1 for cell_class in ORDER if count[cell_class])
    print(f"POWER CLASSES DONE {level}: {len(instances)} instances in {used} classes, standard cells "
          f"{cell_total * 1000:.4f} mW of {all_power[-1] * 1000:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
