#!/usr/bin/env python3
"""Complete the clock-to-output tables of a partition's timing view on their full clock slew and load axes.

The view's writer times each output on a full grid of clock slews and loads, keeps only some of the grid's
points and shifts each table by the largest error of interpolating its kept points at the grid's points:
late tables up by the largest shortfall, early tables down by the largest excess. Between the grid's
points that shift does not hold, and where a delay curve bends between two kept loads the top reads a late
clock-to-output time that is too short. view_points.tcl times every output on the full grid and half way
between its points. This script checks every kept point against the writer's rule applied to that timing,
then writes each table on the full grid, shifted by the largest error of interpolation at the half-way
points.

The top times the wire behind an output pin from the table's transition as a ramp, where flat timing
carries the driver's own waveform through the partition's wire and the top's together. At the 1.1 top
that left the slew at the first load 3.9 ps (3%) faster from the views than flat. The transition tables of
every output are therefore written with a margin: late ones are raised and early ones lowered by the given
share.

usage: complete_view.py axes VIEW.lib AXES.csv
       complete_view.py complete VIEW.lib POINTS.csv TOLERANCE_PS TRANSITION_MARGIN COMPLETED.lib [TABLES.csv]
The first writes the axes that view_points.tcl times; the second the completed view. With TABLES.csv, a
second timing of the same points, every clock-to-output table is written from it instead, after the view's
own points have been checked against POINTS.csv.
"""
import bisect
import csv
import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_CEILING, ROUND_FLOOR

DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
TRANSITION_TABLES = {"rise_transition": "rise", "fall_transition": "fall"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
SLEW = "input_net_transition"
LOAD = "total_output_net_capacitance"
CHECK_SLEWS = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
POINT_COLUMNS = ["port", "clock_slew", "load", "delay", "edge", "arrival_ps", "transition_ps"]
STEP = Decimal("0.01")
REPORTED = 20


class ViewError(Exception):
    pass


def fail(message):
    raise SystemExit(f"COMPLETE VIEW FAIL: {message}")


def decimal(text, where):
    try:
        value = Decimal(text.strip())
    except InvalidOperation:
        raise ViewError(f"{where}: '{text}' is no number")
    if not value.is_finite():
        raise ViewError(f"{where}: '{text}' is no number")
    return value


def numbers(text, where):
    return [decimal(item, where) for item in text.split(",")]


def text_of(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def sampled(axis):
    """The axis with the point half way between each two neighbours"""
    points = list(axis)
    for first, second in zip(axis, axis[1:]):
        points.append((first + second) / 2)
    return sorted(points)


class Group:
    def __init__(self, kind, argument, start, parent):
        self.kind = kind
        self.argument = argument
        self.start = start
        self.end = None
        self.parent = parent
        self.attributes = {}
        self.children = []
        self.values = None
        self.values_lines = None

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def attribute(self, name):
        return self.attributes.get(name)


GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
VALUES = re.compile(r"^\s*values\s*\(")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")


def parse(path):
    """The view's groups as a tree. Every line must be a group, an attribute, a table or a comment."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")
    root = Group("file", "", 0, None)
    current = root
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{path}:{index + 1}"
        if not line.strip() or COMMENT.match(line):
            index += 1
            continue
        if VALUES.match(line):
            start = index
            text = line
            while not text.rstrip().endswith(");"):
                index += 1
                if index == len(lines):
                    raise ViewError(f"{where}: a table that does not close")
                text += lines[index]
            body = text.strip()[len("values"):].strip()
            inside = body[1:-2]
            rows = re.findall(r'"([^"]*)"', inside)
            rest = re.sub(r'"[^"]*"', "", inside).replace("\\", "").replace(",", "").strip()
            if not body.startswith("(") or not rows or rest or current.values is not None:
                raise ViewError(f"{where}: unparsed table")
            current.values = [numbers(row, where) for row in rows]
            current.values_lines = (start, index)
            index += 1
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'), index, current)
            current.children.append(group)
            current = group
        elif CLOSE.match(line):
            if current is root:
                raise ViewError(f"{where}: a brace that closes nothing")
            current.end = index
            current = current.parent
        elif SIMPLE.match(line) or COMPLEX.match(line):
            match = SIMPLE.match(line) or COMPLEX.match(line)
            current.attributes[match.group(1)] = match.group(2).strip().strip('"')
        else:
            raise ViewError(f"{where}: unparsed line '{line.strip()}'")
        index += 1
    if current is not root:
        raise ViewError(f"{path}: group {current.kind}({current.argument}) does not close")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries, not one")
    return lines, libraries[0]


class Table:
    """A table of a timing group, with its axes in the order of its template's variables"""

    def __init__(self, group, templates, where):
        self.group = group
        self.kind = group.kind
        self.where = where
        if group.values is None:
            raise ViewError(f"{where}: {self.kind} has no values")
        if group.argument == "scalar":
            self.variables, self.axes = [], []
        elif group.argument in templates:
            self.variables, self.axes = templates[group.argument]
        else:
            raise ViewError(f"{where}: {self.kind} names the unknown template {group.argument}")
        shape = [len(axis) for axis in self.axes]
        rows = group.values
        if len(shape) == 2:
            good = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
        elif len(shape) == 1:
            good = len(rows) == 1 and len(rows[0]) == shape[0]
        else:
            good = len(rows) == 1 and len(rows[0]) == 1
        if not good:
            raise ViewError(f"{where}: {self.kind} does not have the shape of {group.argument}")

    def points(self):
        """Each value with its coordinates by variable"""
        if len(self.axes) == 2:
            for first, row in zip(self.axes[0], self.group.values):
                for second, value in zip(self.axes[1], row):
                    yield {self.variables[0]: first, self.variables[1]: second}, value
        elif len(self.axes) == 1:
            for first, value in zip(self.axes[0], self.group.values[0]):
                yield {self.variables[0]: first}, value
        else:
            yield {}, self.group.values[0][0]


class View:
    def __init__(self, path):
        self.path = path
        self.lines, self.library = parse(path)
        self.templates = {}
        for group in self.library.find("lu_table_template"):
            variables, axes = [], []
            for number in (1, 2, 3):
                variable = group.attribute(f"variable_{number}")
                index = group.attribute(f"index_{number}")
                if variable is None and index is None:
                    break
                if variable is None or index is None:
                    raise ViewError(f"{path}:{group.start + 1}: template {group.argument} lacks variable or index "
                                    f"{number}")
                variables.append(variable)
                axes.append(numbers(index, f"{path}:{group.start + 1}"))
            self.templates[group.argument] = (variables, axes)
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise ViewError(f"{path} holds {len(cells)} cells, not one")
        self.pins = {}
        for child in cells[0].children:
            if child.kind == "pin":
                self.pins[child.argument] = child
            elif child.kind == "bus":
                for pin in child.find("pin"):
                    self.pins[pin.argument] = pin
        self.arcs = []
        for name, pin in self.pins.items():
            direction = pin.attribute("direction")
            if direction is None and pin.parent.kind == "bus":
                direction = pin.parent.attribute("direction")
            for timing in pin.find("timing"):
                tables = {group.kind: Table(group, self.templates, f"{path}:{group.start + 1}")
                          for group in timing.children}
                self.arcs.append({"pin": name, "direction": direction, "type": timing.attribute("timing_type"),
                                  "related": timing.attribute("related_pin"),
                                  "delay": "min" if timing.attribute("sdf_cond") is not None else "max",
                                  "tables": tables, "where": f"{path}:{timing.start + 1}"})
        self.outputs = [arc for arc in self.arcs if arc["direction"] == "output"]
        for arc in self.outputs:
            if arc["type"] not in CLOCK_TO_OUTPUT:
                raise ViewError(f"{arc['where']}: the output {arc['pin']} has a {arc['type']} arc, which is not handled")
            for kind, table in arc["tables"].items():
                if kind not in DELAY_TABLES and kind not in TRANSITION_TABLES:
                    raise ViewError(f"{table.where}: {kind} in a clock-to-output arc")
                if set(table.variables) - {SLEW, LOAD} or LOAD not in table.variables:
                    raise ViewError(f"{table.where}: {kind} on the axes {table.variables}")
        if not self.outputs:
            raise ViewError(f"{path} has no clock-to-output arc")

    def full_axes(self):
        """The clock pin, the full clock slew axis and each output's full load axis. Every slew axis of an
        output table or of a table at the clock is a part of the full one; each load axis starts at the
        pin's own capacitance and shares its further points with every other output."""
        clocks = {arc["related"] for arc in self.outputs}
        if len(clocks) != 1:
            raise ViewError(f"{self.path}: the outputs are clocked by {sorted(clocks)}, not by one clock pin")
        clock = clocks.pop()
        slews, loads, firsts = set(), set(), {}
        for arc in self.outputs:
            for table in arc["tables"].values():
                for variable, axis in zip(table.variables, table.axes):
                    if variable == SLEW:
                        slews.update(axis)
                    else:
                        firsts.setdefault(arc["pin"], set()).add(axis[0])
                        loads.update(axis[1:])
        for arc in self.arcs:
            if arc["pin"] == clock:
                for table in arc["tables"].values():
                    for variable, axis in zip(table.variables, table.axes):
                        slews.update(axis)
        axes = {}
        for pin, first in firsts.items():
            if len(first) != 1:
                raise ViewError(f"{self.path}: the load axes of {pin} start at {sorted(first)}")
            # The writer leaves out the grid's loads that lie below a pin's own capacitance
            start = first.pop()
            axes[pin] = [start] + [load for load in sorted(loads) if load > start]
            if len(axes[pin]) < 2:
                raise ViewError(f"{self.path}: the load axis of {pin} holds no load above its start {start}")
        return clock, sorted(slews), axes

    def check_tables_whole(self, slews):
        """Tables other than the outputs' must hold the full slew axis, with the pin's own limit last"""
        thinned = []
        for arc in self.arcs:
            if arc in self.outputs:
                continue
            for table in arc["tables"].values():
                for variable, axis in zip(table.variables, table.axes):
                    if variable not in CHECK_SLEWS:
                        thinned.append(f"{table.where}: {table.kind} on {variable}, which is not handled")
                    elif len(axis) != len(slews) or axis[:-1] != slews[:-1]:
                        thinned.append(f"{table.where}: {table.kind} of {arc['pin']} has the {variable} axis "
                                       f"{','.join(text_of(point) for point in axis)}")
        if thinned:
            raise ViewError(f"{len(thinned)} tables other than clock-to-output ones lack points of the full axis, "
                            f"which is not handled:\n  " + "\n  ".join(thinned[:REPORTED]))

    def pin_capacitance(self, pin):
        group = self.pins[pin]
        text = group.attribute("rise_capacitance") or group.attribute("capacitance")
        if text is None:
            raise ViewError(f"{self.path}:{group.start + 1}: {pin} has no capacitance")
        return decimal(text, f"{self.path}:{group.start + 1}")


def write_axes(view_path, axes_path):
    view = View(view_path)
    clock, slews, loads = view.full_axes()
    view.check_tables_whole(slews)
    with open(axes_path, "w") as handle:
        handle.write("kind,name,pin_capacitance,values\n")
        handle.write(f"clock_slews,{clock},,{' '.join(text_of(slew) for slew in sampled(slews))}\n")
        for pin, axis in sorted(loads.items()):
            handle.write(f"loads,{pin},{view.pin_capacitance(pin)},{' '.join(text_of(load) for load in sampled(axis))}\n")
    print(f"view axes: {len(slews)} clock slews and up to {max(len(axis) for axis in loads.values())} loads for {len(loads)} outputs, "
          f"with the points half way between, to {axes_path}")


def read_points(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    with handle:
        try:
            points = read_rows(path, csv.DictReader(handle))
        except csv.Error as error:
            raise ViewError(f"{path}: unparsed line ({error})")
    if not points:
        raise ViewError(f"{path} holds no point")
    return points


def read_rows(path, reader):
    points = {}
    if reader.fieldnames != POINT_COLUMNS:
        raise ViewError(f"{path} has the columns {reader.fieldnames}, not {POINT_COLUMNS}")
    for number, row in enumerate(reader, 2):
        where = f"{path}:{number}"
        if None in row or None in row.values() or row["delay"] not in ("max", "min") \
                or row["edge"] not in ("rise", "fall"):
            raise ViewError(f"{where}: unparsed line")
        key = (row["port"], decimal(row["clock_slew"], where), decimal(row["load"], where), row["delay"], row["edge"])
        if key in points:
            raise ViewError(f"{where}: a second time for {key[0]} at {key[1]} ps and {key[2]} fF")
        points[key] = (decimal(row["arrival_ps"], where), decimal(row["transition_ps"], where))
    return points


def interpolate(axis, values, point):
    """Linear interpolation between the two neighbours of point, which lies within the axis"""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


class Curve:
    """One output's timed arrival or transition, for one delay and edge, over the clock slew and load"""

    def __init__(self, points, pin, delay, edge, column, slews, loads, missing):
        self.late = delay == "max"
        self.values = {}
        for slew in slews:
            for load in loads:
                found = points.get((pin, slew, load, delay, edge))
                if found is None:
                    missing.append(f"{pin} {delay} {edge} at {text_of(slew)} ps and {text_of(load)} fF")
                else:
                    self.values[slew, load] = found[column]
        self.slews = slews

    def at(self, slew, load):
        """A transition table has no slew axis: it takes the worst over the clock slews"""
        if slew is None:
            found = [self.values[each, load] for each in self.slews]
            return max(found) if self.late else min(found)
        return self.values[slew, load]


def table_grid(variables, axes):
    """The clock slews (None without that axis) and the loads of a table"""
    slews = axes[variables.index(SLEW)] if SLEW in variables else [None]
    return slews, axes[variables.index(LOAD)]


def shift(curve, slews, loads, sample_slews, sample_loads):
    """How far the table made of the curve's values at slews by loads must move, up for late and down for
    early, so that its interpolation at every sample reads no better than the curve"""
    grid = {slew: [curve.at(slew, load) for load in loads] for slew in slews}
    worst = Decimal(0)
    for slew in sample_slews:
        for load in sample_loads:
            if slew is None:
                read = interpolate(loads, grid[None], load)
            else:
                read = interpolate(slews, [interpolate(loads, grid[each], load) for each in slews], slew)
            error = curve.at(slew, load) - read if curve.late else read - curve.at(slew, load)
            worst = max(worst, error)
    return worst


def outward(value, late):
    return value.quantize(STEP, rounding=ROUND_CEILING if late else ROUND_FLOOR)


def written(value):
    text = format(value, "f")
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def complete(view_path, points_path, tolerance_text, margin_text, completed_path, table_points_path=None):
    tolerance = decimal(tolerance_text, "tolerance")
    margin = decimal(margin_text, "transition margin")
    if not Decimal(0) <= margin < Decimal(1):
        raise ViewError(f"the transition margin {margin_text} is not a share between 0 and 1")
    view = View(view_path)
    clock, slews, loads = view.full_axes()
    view.check_tables_whole(slews)
    points = read_points(points_path)
    table_points = read_points(table_points_path) if table_points_path else points
    sample_slews = sampled(slews)
    unknown = sorted({key[0] for key in points} - set(loads))
    if unknown:
        raise ViewError(f"{points_path} times outputs that the view has no arc for: {', '.join(unknown[:REPORTED])}")

    missing, mismatches = [], []
    templates = {}
    edits = {}
    added = tables = 0
    writer_shift = completed_shift = worst_match = Decimal(0)
    for arc in view.outputs:
        pin = arc["pin"]
        sample_loads = sampled(loads[pin])
        for kind, table in arc["tables"].items():
            edge = DELAY_TABLES.get(kind) or TRANSITION_TABLES.get(kind)
            column = 0 if kind in DELAY_TABLES else 1
            curve = Curve(points, pin, arc["delay"], edge, column, sample_slews, sample_loads, missing)
            if missing:
                continue
            full = [slews if variable == SLEW else loads[pin] for variable in table.variables]
            kept_slews, kept_loads = table_grid(table.variables, table.axes)
            full_slews, full_loads = table_grid(table.variables, full)
            sign = 1 if curve.late else -1

            # The writer's rule: kept points shifted by the worst error of their interpolation on the grid
            moved = shift(curve, kept_slews, kept_loads, full_slews, full_loads)
            writer_shift = max(writer_shift, moved)
            for coordinates, value in table.points():
                expected = curve.at(coordinates.get(SLEW), coordinates[LOAD]) + sign * moved
                difference = abs(value - expected)
                worst_match = max(worst_match, difference)
                if difference > tolerance:
                    mismatches.append(f"{pin} {kind} ({arc['delay']}) at {text_of(coordinates.get(SLEW, Decimal(0)))} ps "
                                      f"and {text_of(coordinates[LOAD])} fF: {written(value)} in the view, "
                                      f"{expected:.3f} from the timing with the writer's shift of {moved:.3f}")
            transition = kind in TRANSITION_TABLES
            if full == table.axes and not transition and table_points is points:
                continue

            # The tables are written from the second timing where one is given
            if table_points is not points:
                curve = Curve(table_points, pin, arc["delay"], edge, column, sample_slews, sample_loads, missing)
                if missing:
                    continue

            # The full grid, shifted by the worst error of its interpolation half way between its points
            table_samples = sample_slews if SLEW in table.variables else [None]
            moved = shift(curve, full_slews, full_loads, table_samples, sample_loads)
            completed_shift = max(completed_shift, moved)
            scale = 1 + sign * margin if transition else Decimal(1)
            values = {(slew, load): outward((curve.at(slew, load) + sign * moved) * scale, curve.late)
                      for slew in full_slews for load in full_loads}
            for slew in table_samples:
                for load in sample_loads:
                    if slew is None:
                        read = interpolate(full_loads, [values[None, each] for each in full_loads], load)
                    else:
                        read = interpolate(full_slews, [interpolate(full_loads, [values[each, point]
                                                                                 for point in full_loads], load)
                                                        for each in full_slews], slew)
                    if (read - curve.at(slew, load)) * sign < 0:
                        raise ViewError(f"{pin} {kind}: the completed table reads {read:.3f} at {load} fF, "
                                        f"better than the timing")
            key = (tuple(table.variables), tuple(tuple(axis) for axis in full))
            templates.setdefault(key, f"full_axes_{len(templates) + 1}")
            if table.variables[0] == SLEW:
                rows = [[values[slew, load] for load in full_loads] for slew in full_slews]
            else:
                rows = [[values[None, load] for load in full_loads]]
            edits[table.group.start] = (table.group, templates[key], rows)
            added += len(full_slews) * len(full_loads) - sum(1 for _ in table.points())
            tables += 1

    if missing:
        raise ViewError(f"{len(missing)} points are missing from {points_path}:\n  " + "\n  ".join(missing[:REPORTED]))
    if mismatches:
        raise ViewError(f"{len(mismatches)} points of the view differ from the timing by over {tolerance} ps:\n  "
                        + "\n  ".join(mismatches[:REPORTED]))

    # The view with the new templates after the writer's and the completed tables in place of the thinned
    last_template = max(group.end for group in view.library.find("lu_table_template"))
    output = []
    skip_until = -1
    for index, line in enumerate(view.lines):
        if index <= skip_until:
            continue
        if index in edits:
            group, template, rows = edits[index]
            start, end = group.values_lines
            output.append(re.sub(r"\(\s*\w+\s*\)", f"({template})", line, count=1))
            output.extend(view.lines[index + 1:start])
            output.extend(values_lines(rows))
            output.extend(view.lines[end + 1:group.end + 1])
            skip_until = group.end
            continue
        output.append(line)
        if index == last_template:
            for (variables, axes), name in templates.items():
                output.append(f"  lu_table_template({name}) {{")
                for number, variable in enumerate(variables, 1):
                    output.append(f"    variable_{number} : {variable};")
                for number, axis in enumerate(axes, 1):
                    output.append(f'    index_{number}("{",".join(text_of(point) for point in axis)}");')
                output.append("  }")
    with open(completed_path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    View(completed_path)
    print(f"complete view: {len(view.outputs)} clock-to-output arcs, {tables} tables completed with {added} points; "
          f"the view's points match the timing to within {worst_match:.3f} ps, with the writer's shifts of up to "
          f"{writer_shift:.3f} ps; the full tables are shifted by up to {completed_shift:.3f} ps")
    print(f"COMPLETE VIEW DONE: {completed_path}")


def values_lines(rows):
    texts = ['"' + ",".join(written(value) for value in row) + '"' for row in rows]
    if len(texts) == 1:
        return [f" values({texts[0]});"]
    lines = [f" values({texts[0]},\\"]
    lines.extend(f" {text},\\" for text in texts[1:-1])
    lines.append(f" {texts[-1]});")
    return lines


def main():
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "axes":
            write_axes(sys.argv[2], sys.argv[3])
        elif len(sys.argv) in (7, 8) and sys.argv[1] == "complete":
            complete(*sys.argv[2:])
        else:
            raise SystemExit(__doc__)
    except ViewError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
