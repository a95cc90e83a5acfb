#!/usr/bin/env python3
# ============================================================================
# check_liberty.py  Liberty port arcs against the routed timing
# ============================================================================
"""Compares the port arcs of a block's Liberty view with a port timing report
of the routed block at the same corner, written by flow/port_timing.tcl.

Usage: check_liberty.py LIBERTY REPORT [--tolerance PS]
"""

import argparse
import bisect
import re
import sys

# An arc may differ from the routed timing by 5 ps. Both come from the same
# timer, parasitics and cell views. On the A0 views of the L5 layout the
# clock-to-output delays agreed within 1.0 ps and the checks within 0.02 ps
# where one slew is zero. The model adds the effects of clock and data slew
# separately, which missed their interplay by up to 3.7 ps at 40 ps on
# both. Faults to catch are larger: the 8 ps hold uncertainty counted in,
# the 5% derate on the delays (15 ps and more), the port driver counted
# (about 25 ps) or another corner loaded.
TOLERANCE_PS = 5.0

INPUT_KINDS = {"setup": "setup_rising", "hold": "hold_rising"}
OUTPUT_KINDS = ("late", "early")
TABLES = {
    ("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall",
}


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


GROUP_OPEN = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")


def logical_lines(text):
    """Lines without comments, joined at backslashes, with their first line number."""
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    pending, start = "", 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if not pending:
            start = number
        if stripped.endswith("\\"):
            pending += stripped[:-1]
            continue
        yield start, pending + stripped
        pending = ""
    if pending:
        yield start, pending


def read_liberty(text, faults):
    root = Group("file", "", 0)
    stack = [root]
    for number, line in logical_lines(text):
        if not line:
            continue
        opened = GROUP_OPEN.match(line)
        simple = SIMPLE.match(line)
        complex_ = COMPLEX.match(line)
        if opened:
            group = Group(opened.group(1), opened.group(2).strip(), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                faults.append("line %d: unbalanced '}'" % number)
            else:
                stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2)
        else:
            faults.append("line %d: unparsed line: %s" % (number, line[:60]))
    if len(stack) != 1:
        faults.append("group '%s' of line %d is not closed" % (stack[-1].kind, stack[-1].line))
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
class Table:
    """A lookup table with its variables, read where the report's point lies."""

    def __init__(self, group, templates, faults):
        self.where = "line %d" % group.line
        self.own_load = 0.0
        template = templates.get(group.name, {})
        self.variables = [template.get("variable_%d" % axis) for axis in (1, 2)]
        self.indices = []
        for axis in (1, 2):
            index = group.attributes.get("index_%d" % axis, template.get("index_%d" % axis))
            if index is not None:
                self.indices.append(numbers(index))
        self.values = numbers(group.attributes.get("values", ""))
        size = 1
        for index in self.indices:
            size *= len(index)
        if group.name != "scalar" and group.name not in templates:
            faults.append("%s: table template '%s' is not defined" % (self.where, group.name))
        if len(self.values) != size:
            faults.append("%s: %d values for a %s table" % (self.where, len(self.values),
                                                             "x".join(str(len(i)) for i in self.indices) or "1"))

    def read(self, point):
        if self.own_load:
            point = dict(point, total_output_net_capacitance=point["total_output_net_capacitance"] + self.own_load)
        if len(self.indices) == 0:
            return self.values[0]
        coordinates = []
        for variable in self.variables[:len(self.indices)]:
            if variable not in point:
                raise KeyError("table variable %s" % variable)
            coordinates.append(point[variable])
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        rows, columns = self.indices
        row_values = [interpolate(columns, self.values[row * len(columns):(row + 1) * len(columns)], coordinates[1])
                      for row in range(len(rows))]
        return interpolate(rows, row_values, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    lower = upper - 1
    weight = (x - index[lower]) / (index[upper] - index[lower])
    return values[lower] + weight * (values[upper] - values[lower])


# ----------------------------------------------------------------------------
# Port arcs of the model
# ----------------------------------------------------------------------------
def model_arcs(root, faults):
    """{(port, clock, kind, edge): Table} of the checks and clock-to-output arcs,
    and the count of arcs on clock pins."""
    libraries = root.groups("library")
    if len(libraries) != 1:
        faults.append("%d library groups, expected one" % len(libraries))
        return {}, 0
    library = libraries[0]
    templates = {group.name: group.attributes for group in library.groups("lu_table_template")}
    cells = library.groups("cell")
    if len(cells) != 1:
        faults.append("%d cells, expected the block alone" % len(cells))
        return {}, 0

    pins = list(cells[0].groups("pin"))
    for bus in cells[0].groups("bus"):
        pins.extend(bus.groups("pin"))

    arcs = {}
    clock_arcs = 0
    for pin in pins:
        direction = pin.attributes.get("direction")
        rising_edge = {}
        for timing in pin.groups("timing"):
            clock = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "")
            tables = {group.kind: group for group in timing.children}
            if direction == "input" and kind in INPUT_KINDS.values():
                check = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise", "fall"):
                    group = tables.get(TABLES[(check, edge)])
                    if group is not None:
                        arcs[(pin.name, clock, check, edge)] = Table(group, templates, faults)
            elif direction == "output" and kind == "rising_edge":
                # The early times of an output stand in the group with an
                # sdf_cond; with one group it serves both.
                side = "early" if "sdf_cond" in timing.attributes else "late"
                rising_edge.setdefault(clock, {})[side] = tables
            elif pin.attributes.get("clock") == "true":
                clock_arcs += 1
            else:
                faults.append("line %d: %s arc of %s %s is of no known kind" % (timing.line, kind, direction, pin.name))
        # The load of an output table is the whole net, so it holds the
        # pin's own capacitance, which stands for the wire inside the block.
        for clock, sides in rising_edge.items():
            for side in OUTPUT_KINDS:
                tables = sides.get(side) or sides.get("late") or sides.get("early")
                for edge in ("rise", "fall"):
                    group = tables.get(TABLES[(side, edge)])
                    if group is not None:
                        table = Table(group, templates, faults)
                        table.own_load = float(pin.attributes.get("%s_capacitance" % edge,
                                                                  pin.attributes.get("capacitance", 0.0)))
                        arcs[(pin.name, clock, side, edge)] = table
    return arcs, clock_arcs


# ----------------------------------------------------------------------------
# Port timing report
# ----------------------------------------------------------------------------
def read_report(text, faults):
    """Points and {(point, port, clock, kind, edge): ps} of the routed design."""
    points, arcs, asynchronous = {}, {}, set()
    corner, ended = None, False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "point" and len(fields) == 8:
                points[fields[1]] = {
                    "related_pin_transition": float(fields[3]),
                    "input_net_transition": float(fields[3]),
                    "constrained_pin_transition": float(fields[5]),
                    "total_output_net_capacitance": float(fields[7]),
                }
            elif fields[0] == "arc" and len(fields) == 7 and fields[1] in points \
                    and fields[4] in TABLES_KINDS and fields[5] in ("rise", "fall"):
                arcs[tuple(fields[1:6])] = float(fields[6])
            elif fields[0] == "asynchronous" and len(fields) == 2:
                asynchronous.add(fields[1])
            elif fields == ["end"]:
                ended = True
            else:
                faults.append("report line %d: unparsed line: %s" % (number, line[:60]))
        except ValueError:
            faults.append("report line %d: unparsed number: %s" % (number, line[:60]))
    if not ended:
        faults.append("report has no end line, so it is cut short")
    if not arcs:
        faults.append("report holds no arc")
    return corner, points, arcs, asynchronous


TABLES_KINDS = {kind for kind, _ in TABLES}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("liberty")
    parser.add_argument("report")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps, default %(default)s")
    arguments = parser.parse_args()

    faults = []
    try:
        with open(arguments.liberty) as source:
            root = read_liberty(source.read(), faults)
        with open(arguments.report) as source:
            corner, points, measured, asynchronous = read_report(source.read(), faults)
    except OSError as error:
        print("FAIL  %s" % error)
        return 1
    model, clock_arcs = model_arcs(root, faults)

    compared = 0
    worst = {"checks": (0.0, ""), "delays": (0.0, "")}
    seen = set()
    for key, value in sorted(measured.items()):
        point, port, clock, kind, edge = key
        arc = (port, clock, kind, edge)
        seen.add(arc)
        table = model.get(arc)
        if table is None:
            faults.append("missing arc: %s %s %s %s" % (kind, edge, port, clock))
            continue
        try:
            expected = table.read(points[point])
        except (KeyError, IndexError) as error:
            faults.append("%s %s %s %s: table at %s not readable (%s)" % (kind, edge, port, clock, table.where, error))
            continue
        compared += 1
        difference = expected - value
        group = "delays" if kind in OUTPUT_KINDS else "checks"
        if abs(difference) > worst[group][0]:
            worst[group] = (abs(difference), "%s %s %s at point %s" % (kind, edge, port, point))
        if abs(difference) > arguments.tolerance:
            faults.append("arc moved: %s %s %s %s at point %s: model %.2f ps, routed %.2f ps, %+.2f ps beyond %.1f"
                          % (kind, edge, port, clock, point, expected, value, difference, arguments.tolerance))

    # The raw resets are bounded by a set_max_delay alone, which no setup
    # arc can hold, so their arcs are named here and not compared.
    bounded = sorted(arc for arc in model if arc[0] in asynchronous)
    for arc in sorted(set(model) - seen - set(bounded)):
        port, clock, kind, edge = arc
        faults.append("arc not in the report: %s %s %s %s" % (kind, edge, port, clock))

    print("corner %s: %d model arcs, %d readings compared at %d table point%s"
          % (corner, len(model), compared, len(points), "" if len(points) == 1 else "s"))
    print("not compared: %d arcs of the asynchronous inputs %s, %d clock pin arcs"
          % (len(bounded), ", ".join(sorted(asynchronous)) or "(none)", clock_arcs))
    for group in ("checks", "delays"):
        print("largest difference of the %s %.2f ps %s" % (group, worst[group][0], worst[group][1]))
    for fault in faults:
        print("FAIL  %s" % fault)
    if faults:
        print("LIBERTY CHECK FAIL: %d faults" % len(faults))
        return 1
    print("LIBERTY CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
