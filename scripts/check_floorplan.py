#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan checks on a placed DEF
# ============================================================================
"""Holds a placed DEF of hoiho_ctw and the flow settings to the floorplan.

With --reference, the outline, blockages, pins and blocks must also match
those of a released DEF to the database unit.

Later settings files override earlier ones. Settings that hold
'set outline rectangle' (C0) are checked against the rectangle with its
macro band, not the L, and 'set outline two_high' (F0) against the
rectangle with its band of macros two high and the limits in the settings.
The link banks are found by instance name (link_bank_pattern).

Usage: check_floorplan.py DEF SETTINGS [SETTINGS ...] [--platform DIR] [--reference DEF]
"""

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

UTILIZATION_MIN = 53.0
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.015
NOTCH_FRACTION = 0.40
NOTCH_TOLERANCE = 0.01
SCAN_CHAINS = 16
EDGE_TOLERANCE = 1.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_TOP = "M7"
NOT_COUNTED = ("FILLER", "DECAP")

# Orientations that keep the fakeram pins, drawn on the left edge, on the left
FACING_LEFT = {"N", "FS"}
FACING_RIGHT = {"FN", "S"}

# Rectangle limits
RECTANGLE_UTILIZATION_MIN = 65.0
RECTANGLE_ASPECT = (1.4, 1.6)
DIE_AREA_MAX = 71000.0
CHANNEL_MIN = 8.0
CHANNEL_ROW_MIN = 2.7
HEAD_CHANNEL = (10.0, 12.0)
PIN_PITCH_MIN = 0.30
FLUSH_TOLERANCE = 0.3
HALO_TOLERANCE = 0.1
CHANNEL_TOLERANCE = 0.5
RECTANGLE_SETTINGS = ("core_width", "core_height", "row_height", "macro_halo", "stage_channel", "link_channel",
                      "head_channel", "corner_channel")

# Rectangle interfaces: span name in the settings, label, ports and edge
RECTANGLE_PINS = [
    ("axi_write", "AXI4 write", r"axi_(aw|w|b)", "bottom"),
    ("clock", "core clock and reset", r"core_(clk|rst_n)$", "bottom"),
    ("axi_read", "AXI4 read", r"axi_(ar|r)", "bottom"),
    ("decoder", "decoder", r"(vdec_|dec_clk$|dec_rst_n$)", "left"),
    ("response", "compositor responses", r"disp_rsp_", "right"),
    ("request", "compositor requests", r"disp_req_", "right"),
    ("test", "test", r"(scan_|test_mode$)", "top"),
]
EDGE_ORDER = [("bottom", ("axi_write", "clock", "axi_read")), ("right", ("response", "request"))]

# Two-high band
LINK_BANKS = 8
HEAD_DATA_PATTERN = "u_head_cache.u_head_data*"
MIRROR_IN_Y = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
TWO_HIGH_SETTINGS = ("die_area_max", "utilization_min")

Macro = collections.namedtuple("Macro", "name master x0 y0 x1 y1 orient facing")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(paths):
    """Plain 'set name value', 'set name {list}' and 'set name(key) {list}'
    lines of the Tcl settings files, the later file overriding the earlier."""
    values = {}
    plain = re.compile(r"^\s*set\s+(\w+)\s+([^\s$\[{]\S*)\s*$")
    array = re.compile(r"^\s*set\s+(\w+(?:\(\w+\))?)\s+\{([^{}]*)\}\s*$")
    for path in paths:
        with open(path) as settings:
            for line in settings:
                text = line.split("#")[0].rstrip()
                found = plain.match(text) or array.match(text)
                if found:
                    values[found.group(1)] = found.group(2).strip()
    return values


def pin_file_of(settings, paths):
    """The pin-order file, by default the A0 one beside the settings."""
    listed = settings.get("pin_file")
    if not listed:
        return os.path.join(os.path.dirname(paths[0]), "hoiho_ctw_pins.csv")
    if os.path.isabs(listed) or os.path.exists(listed):
        return listed
    # The flow names the file from the top of the project, one folder above
    # the settings.
    return os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(paths[0]))), listed)


def is_number(text):
    try:
        float(text)
    except (TypeError, ValueError):
        return False
    return True


def read_lef(platform):
    """Size of every LEF macro, and the names of the block macros."""
    sizes = {}
    blocks = set()
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, blocks


def read_lef_sizes(platform):
    return read_lef(platform)[0]


def unescape(name):
    return name.replace("\\", "")


def point_text(point):
    return "(%.3f, %.3f)" % point if point else "none"


def orientation_text(orient):
    return "%s (%s)" % (orient, ORIENTATION_NAMES[orient]) if orient in ORIENTATION_NAMES else orient


def rect_text(rect):
    return "(%.3f, %.3f) (%.3f, %.3f)" % tuple(rect)


def listed_text(items):
    return " ".join(sorted(set(str(item) for item in items)))


def versus(lead, text):
    """Example of a difference: the value here, then the reference's."""
    return lambda ours, theirs: "%s %s, %s in the reference" % (lead, text(ours), text(theirs))


class Def:
    # A reference DEF is read without its rows and nets, which take most of
    # the time on a routed DEF.
    def __init__(self, path, sections=("ROW", "COMPONENTS", "PINS", "BLOCKAGES", "NETS")):
        self.sections = sections
        self.units = 1000.0
        self.die = None
        self.outline = []
        self.components = {}
        self.pins = {}
        self.pin_shapes = {}
        self.layer_blockages = []
        self.placement_blockages = []
        self.nets = {}
        self.rows = []
        with open(path) as text:
            self._parse(text.read())

    def _parse(self, text):
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = [int(value) for value in re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text).group(1)
                   .replace("(", " ").replace(")", " ").split()]
        self.die = [value / self.units for value in numbers[:4]]
        self.outline = [(numbers[index] / self.units, numbers[index + 1] / self.units)
                        for index in range(0, len(numbers) - 1, 2)]

        if "ROW" in self.sections:
            for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                                   text, re.M):
                x, y, count, _, step = (int(value) for value in row.groups())
                self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             entry, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[unescape(name)] = (master, int(x) / self.units, int(y) / self.units, orient, status)

        section = self._section(text, "PINS")
        for entry in section.split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            supply = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
            if name and place and not supply:
                self.pins[unescape(name.group(1))] = (int(place.group(1)) / self.units,
                                                      int(place.group(2)) / self.units,
                                                      layer.group(1) if layer else None)
            if name:
                self.pin_shapes[unescape(name.group(1))] = self._shapes(entry)

        section = self._section(text, "BLOCKAGES")
        for entry in section.split(";"):
            box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not box:
                continue
            rect = [int(value) / self.units for value in box.groups()]
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if layer:
                self.layer_blockages.append((layer.group(1), rect))
            elif re.search(r"-\s+PLACEMENT", entry):
                self.placement_blockages.append(rect)

        section = self._section(text, "NETS")
        for entry in section.split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
            self.nets[unescape(name.group(1))] = connections

    def _shapes(self, entry):
        """Layer, placement, rectangle and orientation of each shape of a pin."""
        shapes = []
        ports = re.split(r"\+\s+PORT\b", entry)
        for port in ports[1:] or ports:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            orient = place.group(3) if place else None
            for found in re.finditer(r"\+\s+LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     port):
                rect = tuple(int(value) / self.units for value in found.groups()[1:])
                shapes.append((found.group(1), location, rect, orient))
        return shapes

    def _section(self, text, keyword):
        if keyword not in self.sections:
            return ""
        # The end is found by plain search, because a lazy match to it takes
        # seconds on a routed DEF.
        head = re.search(r"\n%s\s+\d+\s*;" % keyword, text)
        end = text.find("\nEND " + keyword, head.end()) if head else -1
        return text[head.end():end + 1] if end >= 0 else ""


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self, design, settings, sizes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.faults = []
        # The bounding box is the die; the notch is the placement blockage
        # that holds its top-right corner.
        x0, y0, x1, y1 = design.die
        self.width = x1 - x0
        self.height = y1 - y0
        corner = [rect for rect in design.placement_blockages
                  if abs(rect[2] - x1) < 1e-6 and abs(rect[3] - y1) < 1e-6]
        if corner:
            self.notch_x, self.notch_y = corner[0][0], corner[0][1]
        else:
            self.notch_x, self.notch_y = self.width, self.height
            self.fault("no placement blockage at the top-right corner")

    def fault(self, message):
        self.faults.append(message)
        print("FAIL  " + message)

    def passed(self, message):
        print("ok    " + message)

    def in_notch(self, x, y):
        return x > self.notch_x + 1e-6 and y > self.notch_y + 1e-6

    def placed_area(self):
        cell_area = 0.0
        macro_area = 0.0
        for name, (master, x, y, orient, status) in self.design.components.items():
            if master.startswith(NOT_COUNTED):
                continue
            if master not in self.sizes:
                self.fault("no LEF size for %s (%s)" % (master, name))
                continue
            width, height = self.sizes[master]
            if master.startswith("fakeram"):
                macro_area += width * height
            else:
                cell_area += width * height
        return cell_area, macro_area

    def utilization(self):
        cell_area, macro_area = self.placed_area()
        l_area = self.width * self.height - (self.width - self.notch_x) * (self.height - self.notch_y)
        percent = 100.0 * (cell_area + macro_area) / l_area
        summary = ("utilization over the L %.2f%% (at least %.0f%%): cells %.0f um2, macros %.0f um2, L %.0f um2"
                   % (percent, UTILIZATION_MIN, cell_area, macro_area, l_area))
        if percent >= UTILIZATION_MIN:
            self.passed(summary)
        else:
            self.fault(summary)

    def outline(self):
        aspect = self.width / self.height
        summary = "bounding box %.3f x %.3f um, aspect %.4f" % (self.width, self.height, aspect)
        if abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE:
            self.passed(summary + " (4:3 within %.1f%%)" % (100 * ASPECT_TOLERANCE))
        else:
            self.fault(summary + ", off 4:3 by %.1f%%" % (100 * (aspect / ASPECT - 1.0)))

        for side, notch, whole in (("width", self.width - self.notch_x, self.width),
                                   ("height", self.height - self.notch_y, self.height)):
            fraction = notch / whole
            summary = "notch %s %.3f um, %.2f%% of the box" % (side, notch, 100 * fraction)
            if abs(fraction / NOTCH_FRACTION - 1.0) <= NOTCH_TOLERANCE:
                self.passed(summary)
            else:
                self.fault(summary + ", not 40%% within %.0f%%" % (100 * NOTCH_TOLERANCE))

        for key, value in (("core_width", self.width), ("core_height", self.height),
                           ("notch_width", self.width - self.notch_x), ("notch_height", self.height - self.notch_y)):
            if abs(float(self.settings[key]) - value) > 0.001:
                self.fault("%s %.3f in the settings, %.3f in the layout" % (key, float(self.settings[key]), value))

    def notch(self):
        covered = set()
        for layer, (x0, y0, x1, y1) in self.design.layer_blockages:
            if x0 <= self.notch_x + 1e-6 and y0 <= self.notch_y + 1e-6 and x1 >= self.width - 1e-6 \
                    and y1 >= self.height - 1e-6:
                covered.add(layer)
        missing = [layer for layer in LAYER_ORDER if layer not in covered]
        if missing:
            self.fault("notch not blocked on " + " ".join(missing))
        else:
            self.passed("notch blocked on M1 to M9")

        placement = any(x0 <= self.notch_x + 1e-6 and y0 <= self.notch_y + 1e-6 and x1 >= self.width - 1e-6
                        and y1 >= self.height - 1e-6 for x0, y0, x1, y1 in self.design.placement_blockages)
        if placement:
            self.passed("notch blocked for placement")
        else:
            self.fault("notch has no placement blockage")

        inside = [name for name, (master, x, y, orient, status) in self.design.components.items()
                  if self.in_notch(x + 0.01, y + 0.01)]
        if inside:
            self.fault("%d instances inside the notch, such as %s" % (len(inside), inside[0]))
        rows = [row for row in self.design.rows if row[1] >= self.notch_y - 1e-6 and row[2] > self.notch_x + 1e-6]
        if rows:
            self.fault("%d rows reach into the notch" % len(rows))

    def pins(self):
        height = self.height
        sides = [
            ("AXI4 write", r"axi_(aw|w|b)", lambda x, y: y < EDGE_TOLERANCE and x < self.notch_x),
            ("AXI4 read", r"axi_(ar|r)", lambda x, y: y < EDGE_TOLERANCE and x > self.notch_x),
            ("core clock and reset", r"core_(clk|rst_n)$", lambda x, y: y < EDGE_TOLERANCE),
            ("decoder", r"(vdec_|dec_clk$|dec_rst_n$)",
             lambda x, y: x < EDGE_TOLERANCE and y < self.notch_y),
            ("compositor requests", r"disp_req_",
             lambda x, y: abs(x - self.notch_x) < EDGE_TOLERANCE and y > self.notch_y),
            ("compositor responses", r"disp_rsp_",
             lambda x, y: abs(y - self.notch_y) < EDGE_TOLERANCE and x > self.notch_x),
            ("test", r"(scan_|test_mode$)", lambda x, y: y > height - EDGE_TOLERANCE and x < self.notch_x),
        ]
        placed = dict(self.design.pins)
        for label, pattern, on_side in sides:
            names = [name for name in placed if re.match(pattern, name)]
            wrong = [name for name in names if not on_side(placed[name][0], placed[name][1])]
            for name in names:
                del placed[name]
            if not names:
                self.fault("%s: no pins" % label)
            elif wrong:
                x, y, layer = self.design.pins[wrong[0]]
                self.fault("%s: %d of %d pins off their edge, such as %s at (%.2f, %.2f)"
                           % (label, len(wrong), len(names), wrong[0], x, y))
            else:
                self.passed("%s: %d pins on their edge" % (label, len(names)))
        if placed:
            self.fault("pins of no interface: " + " ".join(sorted(placed)[:5]))

    def pin_order(self, path):
        """Pins stand along each edge in the order of the pin-order file."""
        rows = []
        if not os.path.isfile(path):
            self.fault("pin order: no file %s" % path)
            return
        with open(path) as listing:
            for line in listing:
                if line.startswith("#") or line.startswith("port,") or not line.strip():
                    continue
                fields = line.strip().split(",")
                if len(fields) != 5:
                    self.fault("pin order: unparsed line '%s'" % line.strip())
                    return
                rows.append((fields[0], fields[1], int(fields[3]), fields[4]))
        edges = {}
        for port, edge, order, layer in rows:
            if port not in self.design.pins:
                continue
            x, y, placed_layer = self.design.pins[port]
            along = x if edge in ("bottom", "top", "notch_bottom") else y
            edges.setdefault(edge, []).append((order, along, port))
            if placed_layer != layer:
                self.fault("pin order: %s on %s, listed on %s" % (port, placed_layer, layer))
        for edge, pins in sorted(edges.items()):
            by_order = [port for order, along, port in sorted(pins)]
            by_place = [port for order, along, port in sorted(pins, key=lambda item: (item[1], item[0]))]
            if by_order != by_place:
                first = next(index for index in range(len(by_order)) if by_order[index] != by_place[index])
                self.fault("pin order: %s edge out of order at %s" % (edge, by_order[first]))
            else:
                self.passed("pin order: %d pins on the %s edge in order" % (len(pins), edge))
        unlisted = sorted(set(self.design.pins) - set(row[0] for row in rows))
        if unlisted:
            self.fault("pin order: %d pins not listed, such as %s" % (len(unlisted), unlisted[0]))

    def of_master(self, master):
        return sorted(((x, y, orient, name) for name, (m, x, y, orient, status) in self.design.components.items()
                       if m == master))

    def link_bank_names(self):
        """Macros whose instance name matches link_bank_pattern. Cells of
        the banks' own hierarchy, such as their clock gates, also match and
        are left out."""
        if getattr(self, "link_names", None) is None:
            pattern = self.settings.get("link_bank_pattern")
            if not pattern:
                self.fault("settings: no link_bank_pattern")
            self.link_names = sorted(name for name, (master, x, y, orient, status) in self.design.components.items()
                                     if pattern and master.startswith("fakeram") and fnmatch.fnmatchcase(name, pattern))
        return self.link_names

    def link_bank_size(self, names):
        masters = sorted(set(self.design.components[name][0] for name in names))
        if len(masters) != 1 or masters[0] not in self.sizes:
            self.fault("link banks: masters %s, not one master of known size" % " ".join(masters))
            return None
        return self.sizes[masters[0]]

    def link_banks(self):
        names = self.link_bank_names()
        banks = sorted(self.design.components[name][1:4] + (name,) for name in names)
        if len(banks) != LINK_BANKS:
            self.fault("%d link banks, not 8" % len(banks))
            return
        size = self.link_bank_size(names)
        if size:
            link_width, link_height = size
            faults = 0
            for pair in range(4):
                left, right = banks[2 * pair], banks[2 * pair + 1]
                channel = right[0] - (left[0] + link_width)
                if left[2] not in FACING_RIGHT or right[2] not in FACING_LEFT:
                    self.fault("link pair %d not facing: %s %s, %s %s" % (pair, left[3], left[2], right[3], right[2]))
                    faults += 1
                if abs(channel - float(self.settings["link_channel"])) > 0.5:
                    self.fault("link pair %d channel %.2f um" % (pair, channel))
                    faults += 1
                if pair < 3 and abs(banks[2 * pair + 2][0] - (right[0] + link_width)) > 0.1:
                    self.fault("link pairs %d and %d not back to back" % (pair, pair + 1))
                    faults += 1
            for x, y, orient, name in banks:
                if self.height - (y + link_height) > 0.3:
                    self.fault("%s not flush with the top edge" % name)
                    faults += 1
            if not faults:
                self.passed("link banks: four facing pairs, back to back, flush with the top edge")

    def macros(self):
        self.link_banks()

        # Head cache: two facing pairs of data SRAMs in one row flush with the
        # right edge, and the tags beside them facing the walker
        data = self.of_master("fakeram_256x128")
        tags = self.of_master("fakeram7_256x34")
        data_width, data_height = self.sizes["fakeram_256x128"]
        tag_width = self.sizes["fakeram7_256x34"][0]
        faults = 0
        if len(data) != 4 or len(tags) != 2:
            self.fault("%d head data and %d tag SRAMs, not 4 and 2" % (len(data), len(tags)))
            return
        outside = [name for x, y, orient, name in data + tags if x < self.notch_x or y > self.notch_y]
        if outside:
            self.fault("head-cache SRAMs outside the area under the notch: " + " ".join(outside))
            faults += 1
        if max(y for x, y, orient, name in data) - min(y for x, y, orient, name in data) > 0.01:
            self.fault("head data SRAMs not in one row")
            faults += 1
        for pair in range(2):
            left, right = data[2 * pair], data[2 * pair + 1]
            channel = right[0] - (left[0] + data_width)
            if left[2] not in FACING_RIGHT or right[2] not in FACING_LEFT:
                self.fault("head pair %d not facing: %s %s, %s %s" % (pair, left[3], left[2], right[3], right[2]))
                faults += 1
            if abs(channel - float(self.settings["head_channel"])) > 0.5:
                self.fault("head pair %d channel %.2f um" % (pair, channel))
                faults += 1
        if self.width - (data[-1][0] + data_width) > 0.5:
            self.fault("head data row %.2f um from the right edge" % (self.width - (data[-1][0] + data_width)))
            faults += 1
        wrong = [name for x, y, orient, name in tags if orient not in FACING_LEFT]
        apart = [name for x, y, orient, name in tags if abs(x + tag_width - data[0][0]) > 0.5]
        if wrong or apart:
            self.fault("head tags not beside the data row facing left: " + " ".join(sorted(set(wrong + apart))))
            faults += 1
        if not faults:
            self.passed("head cache: two facing data pairs in one row at the right edge, tags beside them")

    def scan(self):
        pins_of = {}
        for net, connections in self.design.nets.items():
            for inst, pin in connections:
                pins_of[(inst, pin)] = net
        flops = [name for name, item in self.design.components.items() if re.match(r"SDF[HL]x", item[0])]
        passing = re.compile(r"^(BUF|INV|HB|CKINV)")

        def next_flops(net, depth=0):
            found = []
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("OUT", pin))
                    continue
                master = self.design.components.get(inst, ("",))[0]
                if pin == "SI":
                    found.append((inst, None))
                if passing.match(master) and pin == "A" and depth < 32:
                    found.extend(next_flops(pins_of.get((inst, "Y")), depth + 1))
            return found

        chains = 0
        on_chains = set()
        for index in range(SCAN_CHAINS):
            net = pins_of.get(("PIN", "scan_in[%d]" % index))
            length = 0
            ended = False
            while net is not None and length <= len(flops):
                steps = [step for step in next_flops(net) if step[0] == "OUT" or step[1] is None]
                outs = [step for step in steps if step[0] == "OUT"]
                cells = [step[0] for step in steps if step[0] != "OUT"]
                if outs and not cells:
                    ended = outs[0][1] == "scan_out[%d]" % index
                    break
                if len(cells) != 1:
                    break
                on_chains.add(cells[0])
                length += 1
                net = pins_of.get((cells[0], "QN"))
            if ended and length:
                chains += 1
        if chains == SCAN_CHAINS and len(on_chains) == len(flops):
            self.passed("scan: %d chains hold all %d scan flops" % (chains, len(flops)))
        else:
            self.fault("scan: %d complete chains of %d, holding %d of %d scan flops"
                       % (chains, SCAN_CHAINS, len(on_chains), len(flops)))

    def layers(self):
        for key in ("signal_layers", "clock_layers"):
            value = self.settings.get(key, "")
            found = re.match(r"^(M\d)-(M\d)$", value)
            if not found:
                self.fault("%s '%s' is not a layer range" % (key, value))
                continue
            low, high = found.groups()
            if LAYER_ORDER.index(high) > LAYER_ORDER.index(SIGNAL_TOP) or LAYER_ORDER.index(low) > LAYER_ORDER.index(high):
                self.fault("%s %s reaches above %s" % (key, value, SIGNAL_TOP))
            else:
                self.passed("%s %s within M1 to %s" % (key, value, SIGNAL_TOP))

    # ------------------------------------------------------------------------
    # Reference layout
    # ------------------------------------------------------------------------
    def compare(self, label, ours, theirs, show):
        names = [name for name in ours if name in theirs]
        different = [name for name in names if ours[name] != theirs[name]]
        if different:
            name = different[0]
            self.fault("reference: %d %s differ, such as %s %s"
                       % (len(different), label, name, show(ours[name], theirs[name])))
        else:
            self.passed("reference: %d %s as in the reference" % (len(names), label))

    def one_side(self, label, ours, theirs, show=str):
        here = list((collections.Counter(ours) - collections.Counter(theirs)).elements())
        there = list((collections.Counter(theirs) - collections.Counter(ours)).elements())
        if here or there:
            example = show(here[0]) + " here only" if here else show(there[0]) + " in the reference only"
            self.fault("reference: %d %s on one side only, such as %s" % (len(here) + len(there), label, example))
        else:
            self.passed("reference: %d %s on both sides" % (len(ours), label))

    def against(self, reference, blocks):
        design = self.design

        def part(items, pick):
            return dict((name, pick(item)) for name, item in items.items())

        # Outline and blockages
        length = max(len(design.outline), len(reference.outline))

        def corners(points):
            return dict(("point %d" % (index + 1), points[index] if index < len(points) else None)
                        for index in range(length))

        self.compare("outline points", corners(design.outline), corners(reference.outline), versus("at", point_text))
        self.one_side("placement blockages", [tuple(rect) for rect in design.placement_blockages],
                      [tuple(rect) for rect in reference.placement_blockages], rect_text)
        self.one_side("routing blockages", [(layer, tuple(rect)) for layer, rect in design.layer_blockages],
                      [(layer, tuple(rect)) for layer, rect in reference.layer_blockages],
                      lambda item: "%s %s" % (item[0], rect_text(item[1])))

        # Pins, shape by shape
        def moved(ours, theirs):
            if len(ours) != len(theirs):
                return "with %d shapes, %d in the reference" % (len(ours), len(theirs))
            (at, rect), (reference_at, reference_rect) = next(pair for pair in zip(ours, theirs) if pair[0] != pair[1])
            if at != reference_at:
                return versus("at", point_text)(at, reference_at)
            return versus("rect", rect_text)(rect, reference_rect)

        ours, theirs = design.pin_shapes, reference.pin_shapes
        self.one_side("pins", list(ours), list(theirs))
        self.compare("pin layers", part(ours, lambda shapes: [shape[0] for shape in shapes]),
                     part(theirs, lambda shapes: [shape[0] for shape in shapes]), versus("on", listed_text))
        self.compare("pin positions", part(ours, lambda shapes: [shape[1:3] for shape in shapes]),
                     part(theirs, lambda shapes: [shape[1:3] for shape in shapes]), moved)
        self.compare("pin orientations", part(ours, lambda shapes: [shape[3] for shape in shapes]),
                     part(theirs, lambda shapes: [shape[3] for shape in shapes]), versus("facing", listed_text))

        # Blocks
        ours = dict((name, item) for name, item in design.components.items() if item[0] in blocks)
        theirs = dict((name, item) for name, item in reference.components.items() if item[0] in blocks)
        self.one_side("blocks", list(ours), list(theirs))
        self.compare("block masters", part(ours, lambda item: item[0]), part(theirs, lambda item: item[0]),
                     versus("of", str))
        self.compare("block locations", part(ours, lambda item: item[1:3]), part(theirs, lambda item: item[1:3]),
                     versus("at", point_text))
        self.compare("block orientations", part(ours, lambda item: item[3]), part(theirs, lambda item: item[3]),
                     versus("facing", str))


# ----------------------------------------------------------------------------
# Rectangle
# ----------------------------------------------------------------------------
class RectangleChecker(Checker):
    # The inherited notch corner is put at the die's top-right corner, so
    # that no point lies in the notch.
    def __init__(self, design, settings, sizes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.faults = []
        xs = [point[0] for point in design.outline]
        ys = [point[1] for point in design.outline]
        self.width = max(xs) - min(xs)
        self.height = max(ys) - min(ys)
        self.notch_x, self.notch_y = self.width, self.height
        self.macros = self.placed_macros()
        self.found_channels = self.find_channels()
        self.interfaces = {}
        self.aspect_range = RECTANGLE_ASPECT
        self.die_area_max = DIE_AREA_MAX
        self.utilization_min = RECTANGLE_UTILIZATION_MIN

    def number(self, key):
        return float(self.settings[key])

    def complete(self):
        missing = [key for key in RECTANGLE_SETTINGS if not is_number(self.settings.get(key))]
        if missing:
            self.fault("settings: no value for " + " ".join(missing))
        return not missing

    def placed_macros(self):
        macros = []
        for name, (master, x, y, orient, status) in sorted(self.design.components.items()):
            if not master.startswith("fakeram") or master not in self.sizes:
                continue
            width, height = self.sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            facing = "left" if orient in FACING_LEFT else "right" if orient in FACING_RIGHT else None
            macros.append(Macro(name, master, x, y, x + width, y + height, orient, facing))
        return macros

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------
    def outline(self):
        points = self.design.outline
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        corners = set((x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys)))
        if len(points) == 2 or (len(points) == 4 and set(points) == corners):
            self.passed("outline: rectangle of %d points" % len(points))
        else:
            self.fault("outline: %d points, not a rectangle" % len(points))

        blocked = collections.OrderedDict()
        blockages = [("placement", rect) for rect in self.design.placement_blockages] + \
                    list(self.design.layer_blockages)
        for corner in sorted(corners):
            for kind, (x0, y0, x1, y1) in blockages:
                if x0 <= corner[0] + 1e-6 and y0 <= corner[1] + 1e-6 and x1 >= corner[0] - 1e-6 \
                        and y1 >= corner[1] - 1e-6:
                    blocked.setdefault(corner, []).append(kind)
        for corner, kinds in blocked.items():
            self.fault("outline: corner %s blocked: %s" % (point_text(corner), " ".join(kinds)))
        if not blocked:
            self.passed("outline: no blocked corner")

        aspect = self.width / self.height
        low, high = self.aspect_range
        summary = "die %.3f x %.3f um, aspect %.4f" % (self.width, self.height, aspect)
        if low <= aspect <= high:
            self.passed(summary + " (%.2f to %.2f)" % (low, high))
        else:
            self.fault(summary + ", outside %.2f to %.2f" % (low, high))

        area = self.width * self.height
        if area <= self.die_area_max:
            self.passed("die area %.0f um2 (at most %.0f um2)" % (area, self.die_area_max))
        else:
            self.fault("die area %.0f um2, over the %.0f um2 limit" % (area, self.die_area_max))

        for key, value in (("core_width", self.width), ("core_height", self.height)):
            if abs(self.number(key) - value) > 0.001:
                self.fault("%s %.3f in the settings, %.3f in the layout" % (key, self.number(key), value))

    def utilization(self):
        cell_area, macro_area = self.placed_area()
        die_area = self.width * self.height
        percent = 100.0 * (cell_area + macro_area) / die_area
        summary = ("utilization %.2f%% (at least %.1f%%): cells %.0f um2, macros %.0f um2, die %.0f um2"
                   % (percent, self.utilization_min, cell_area, macro_area, die_area))
        if percent >= self.utilization_min:
            self.passed(summary)
        else:
            self.fault(summary)

    # ------------------------------------------------------------------------
    # Pin channels
    # ------------------------------------------------------------------------
    def find_channels(self):
        """Gaps that macro pins face, to the next macro beside them or to the
        die edge, over the height that both sides share."""
        channels = collections.OrderedDict()
        for macro in self.macros:
            if macro.facing is None:
                continue
            beside = [other for other in self.macros
                      if other is not macro and other.y0 < macro.y1 - 1e-6 and other.y1 > macro.y0 + 1e-6]
            if macro.facing == "right":
                across = [other for other in beside if other.x0 >= macro.x1 - 1e-6]
                neighbour = min(across, key=lambda other: other.x0) if across else None
                low, high = macro.x1, neighbour.x0 if neighbour else self.width
                sides = (macro.master, neighbour.master if neighbour else "die edge")
            else:
                across = [other for other in beside if other.x1 <= macro.x0 + 1e-6]
                neighbour = max(across, key=lambda other: other.x1) if across else None
                low, high = neighbour.x1 if neighbour else 0.0, macro.x0
                sides = (neighbour.master if neighbour else "die edge", macro.master)
            bottom, top = macro.y0, macro.y1
            if neighbour:
                bottom, top = max(bottom, neighbour.y0), min(top, neighbour.y1)
            channel = channels.setdefault((round(low, 3), round(high, 3)),
                                          {"low": low, "high": high, "spans": [], "sides": []})
            channel["spans"].append((bottom, top))
            if sides not in channel["sides"]:
                channel["sides"].append(sides)
        return sorted(channels.values(), key=lambda channel: (channel["low"], channel["high"]))

    def channels(self):
        row_height = self.number("row_height")
        if not self.found_channels:
            self.fault("channels: no macro faces a channel")
        for channel in self.found_channels:
            low, high = channel["low"], channel["high"]
            pieces = []
            for x0, y, x1 in self.design.rows:
                inside = any(y >= bottom - 1e-6 and y + row_height <= top + 1e-6 for bottom, top in channel["spans"])
                piece = min(x1, high) - max(x0, low)
                if inside and piece > 1e-6:
                    pieces.append(piece)
            sides = ", ".join("%s | %s" % pair for pair in channel["sides"])
            summary = "channel at x %.3f to %.3f (%s): %.3f um wide, " % (low, high, sides, high - low)
            summary += "rows %.3f um longest, %.3f um shortest" % (max(pieces), min(pieces)) if pieces else "no rows"
            problems = []
            if high - low < CHANNEL_MIN:
                problems.append("under %.1f um" % CHANNEL_MIN)
            if not pieces or max(pieces) < CHANNEL_ROW_MIN:
                problems.append("no row piece of %.1f um" % CHANNEL_ROW_MIN)
            if problems:
                self.fault(summary + ", " + ", ".join(problems))
            else:
                self.passed(summary)

    # ------------------------------------------------------------------------
    # Macro band
    # ------------------------------------------------------------------------
    def column(self, label, macros, facing):
        """A stack downwards from the top edge, one halo apart, pins facing
        one way. Returns the number of faults."""
        halo = self.number("macro_halo")
        faults = 0
        aligned = len(set(round(macro.x0, 3) for macro in macros)) == 1
        if not aligned:
            self.fault("%s not in one column" % label)
            faults += 1
        wrong = [macro for macro in macros if macro.facing != facing]
        if wrong:
            self.fault("%s not facing %s: %s" % (label, facing,
                                                 " ".join("%s %s" % (macro.name, macro.orient) for macro in wrong)))
            faults += 1
        ordered = sorted(macros, key=lambda macro: -macro.y1)
        if self.height - ordered[0].y1 > FLUSH_TOLERANCE:
            self.fault("%s %.3f um below the top edge" % (label, self.height - ordered[0].y1))
            faults += 1
        if not aligned:
            return faults
        for upper, lower in zip(ordered, ordered[1:]):
            gap = upper.y0 - lower.y1
            if abs(gap - halo) > HALO_TOLERANCE:
                self.fault("%s stacked %.3f um apart, not one halo of %.1f um" % (label, gap, halo))
                faults += 1
        return faults

    def of_masters(self, label, master, count):
        macros = [macro for macro in self.macros if macro.master == master]
        if len(macros) != count:
            self.fault("%d %s, not %d" % (len(macros), label, count))
            return None
        return macros

    def link_bank_macros(self):
        names = set(self.link_bank_names())
        return [macro for macro in self.macros if macro.name in names]

    def arrangement(self):
        links = self.link_bank_macros()
        self.stage_stack(links)
        self.link_banks()
        self.head_columns()
        self.corner_stacks()
        self.band(links)

    def stage_stack(self, links):
        """Staging stack at the left edge. Returns its SRAMs."""
        stage = self.of_masters("staging SRAMs", "fakeram7_256x256", 2)
        if stage:
            faults = self.column("staging SRAMs", stage, "right")
            left = min(macro.x0 for macro in stage)
            if left > FLUSH_TOLERANCE:
                self.fault("staging SRAMs %.3f um from the left edge" % left)
                faults += 1
            right = max(macro.x1 for macro in stage)
            beyond = [macro.x0 for macro in links if macro.x0 >= right - 1e-6]
            channel = min(beyond) - right if beyond else None
            if channel is None or abs(channel - self.number("stage_channel")) > CHANNEL_TOLERANCE:
                self.fault("staging channel %s um to the link banks, %.1f in the settings"
                           % ("%.3f" % channel if channel is not None else "no", self.number("stage_channel")))
                faults += 1
            if not faults:
                self.passed("staging SRAMs: stacked at the left edge facing right, channel %.3f um" % channel)
        return stage

    def head_columns(self):
        """Head-cache data, two columns facing one channel"""
        data = self.of_masters("head data SRAMs", "fakeram_256x128", 4)
        if data:
            data.sort(key=lambda macro: (macro.x0, -macro.y1))
            left, right = data[:2], data[2:]
            faults = self.column("head data left column", left, "right")
            faults += self.column("head data right column", right, "left")
            channel = min(macro.x0 for macro in right) - max(macro.x1 for macro in left)
            low, high = HEAD_CHANNEL
            if not low - 0.001 <= channel <= high + 0.001:
                self.fault("head data channel %.3f um, not %.0f to %.0f um" % (channel, low, high))
                faults += 1
            if not faults:
                self.passed("head data SRAMs: two stacked columns facing a channel of %.3f um" % channel)

    def corner_stacks(self):
        """Tag and free-ID stacks at the top-right corner. Returns both."""
        tags = self.of_masters("tag SRAMs", "fakeram7_256x34", 2)
        free = self.of_masters("free-ID SRAMs", "fakeram_256x64", 2)
        if tags and free:
            faults = self.column("tag SRAMs", tags, "right")
            faults += self.column("free-ID SRAMs", free, "left")
            channel = min(macro.x0 for macro in free) - max(macro.x1 for macro in tags)
            if abs(channel - self.number("corner_channel")) > CHANNEL_TOLERANCE:
                self.fault("tag and free-ID channel %.3f um, %.1f in the settings"
                           % (channel, self.number("corner_channel")))
                faults += 1
            margin = self.width - max(macro.x1 for macro in free)
            if margin > FLUSH_TOLERANCE:
                self.fault("free-ID SRAMs %.3f um from the right edge" % margin)
                faults += 1
            if not faults:
                self.passed("tag and free-ID SRAMs: stacked pairs facing a channel of %.3f um at the right edge"
                            % channel)
        return tags, free

    def band(self, links):
        """Logic strip below the band, as deep as the deepest column"""
        halo = self.number("macro_halo")
        depth = max([macro.y1 - macro.y0 for macro in links] or [0.0])
        for master, count in (("fakeram7_256x256", 2), ("fakeram_256x128", 2), ("fakeram7_256x34", 2),
                              ("fakeram_256x64", 2)):
            if master in self.sizes:
                depth = max(depth, count * self.sizes[master][1] + (count - 1) * halo)
        band_bottom = self.height - depth
        inside = [macro for macro in self.macros if macro.y0 < band_bottom - FLUSH_TOLERANCE]
        if inside:
            self.fault("logic strip below %.3f um: %d of %d macros, such as %s at %s"
                       % (band_bottom, len(inside), len(self.macros), inside[0].name,
                          point_text((inside[0].x0, inside[0].y0))))
        else:
            self.passed("macro band: %d macros within %.3f um of the top edge" % (len(self.macros), depth))

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    def pins(self):
        on_edge = {
            "bottom": lambda x, y: y < EDGE_TOLERANCE,
            "top": lambda x, y: y > self.height - EDGE_TOLERANCE,
            "left": lambda x, y: x < EDGE_TOLERANCE,
            "right": lambda x, y: x > self.width - EDGE_TOLERANCE,
        }
        labels = dict((key, label) for key, label, pattern, edge in RECTANGLE_PINS)
        placed = dict(self.design.pins)
        for key, label, pattern, edge in RECTANGLE_PINS:
            names = [name for name in placed if re.match(pattern, name)]
            for name in names:
                del placed[name]
            if not names:
                self.fault("%s: no pins" % label)
                continue

            off = [name for name in names if not on_edge[edge](*self.design.pins[name][:2])]
            if off:
                x, y, layer = self.design.pins[off[0]]
                self.fault("%s: %d of %d pins off the %s edge, such as %s at (%.3f, %.3f)"
                           % (label, len(off), len(names), edge, off[0], x, y))
            along = sorted((self.design.pins[name][0 if edge in ("bottom", "top") else 1], name)
                           for name in names if name not in off)
            self.interfaces[key] = along
            if not along:
                continue

            if key == "test":
                windows = [(channel["low"], channel["high"]) for channel in self.found_channels]
                outside = [(at, name) for at, name in along
                           if not any(low - 1e-6 <= at <= high + 1e-6 for low, high in windows)]
                if outside:
                    self.fault("test: %d of %d pins outside the macro channels, such as %s at %.3f"
                               % (len(outside), len(along), outside[0][1], outside[0][0]))
            else:
                span = self.settings.get("pin_span(%s)" % key, "").split()
                if len(span) != 2 or not all(is_number(value) for value in span):
                    self.fault("%s: no pin_span(%s) in the settings" % (label, key))
                else:
                    low, high = (float(value) for value in span)
                    outside = [(at, name) for at, name in along if at < low - 0.001 or at > high + 0.001]
                    if outside:
                        self.fault("%s: %d of %d pins outside the span %.1f to %.1f um, such as %s at %.3f"
                                   % (label, len(outside), len(along), low, high, outside[0][1], outside[0][0]))

            first, last = along[0][0], along[-1][0]
            if len(along) == 1:
                self.passed("%s: 1 pin on the %s edge at %.3f um" % (label, edge, first))
                continue
            pitch = (last - first) / (len(along) - 1)
            summary = ("%s: %d pins on the %s edge from %.3f to %.3f um, span %.3f um, %.3f um per pin"
                       % (label, len(along), edge, first, last, last - first, pitch))
            if pitch < PIN_PITCH_MIN:
                self.fault(summary + ", under %.2f um" % PIN_PITCH_MIN)
            else:
                self.passed(summary)
        if placed:
            self.fault("pins of no interface: " + " ".join(sorted(placed)[:5]))

        # Interfaces that share an edge
        for edge, keys in EDGE_ORDER:
            groups = [(key, self.interfaces[key]) for key in keys if self.interfaces.get(key)]
            crossed = [(first, second) for (first, along), (second, beyond) in zip(groups, groups[1:])
                       if along[-1][0] >= beyond[0][0]]
            for first, second in crossed:
                self.fault("%s edge: %s reaches past %s" % (edge, labels[first], labels[second]))
            if not crossed and len(groups) == len(keys):
                self.passed("%s edge: %s in order" % (edge, ", ".join(labels[key] for key in keys)))

        # Side pins stay below the macro stacks above them
        for label, keys, masters, stack in (
                ("compositor", ("response", "request"), ("fakeram7_256x34", "fakeram_256x64"),
                 "the tag and free-ID pair"),
                ("decoder", ("decoder",), ("fakeram7_256x256",), "the staging stack")):
            bottoms = [macro.y0 for macro in self.macros if macro.master in masters]
            side = sorted(pin for key in keys for pin in self.interfaces.get(key, []))
            if not bottoms or not side:
                self.fault("%s: no pins or no macros of %s to check them against" % (label, stack))
                continue
            above = [(at, name) for at, name in side if at > min(bottoms)]
            if above:
                self.fault("%s: %d of %d pins above the bottom of %s at %.3f um, such as %s at %.3f"
                           % (label, len(above), len(side), stack, min(bottoms), above[0][1], above[0][0]))
            else:
                self.passed("%s: pins end at %.3f um, below %s at %.3f um" % (label, side[-1][0], stack, min(bottoms)))


# ----------------------------------------------------------------------------
# Two-high band
# ----------------------------------------------------------------------------
class TwoHighChecker(RectangleChecker):
    """F0's rectangle, with its macros stacked two high in a band across the
    top and its outline limits taken from the settings."""

    def complete(self):
        ready = RectangleChecker.complete(self)
        missing = [key for key in TWO_HIGH_SETTINGS if not is_number(self.settings.get(key))]
        aspect = self.settings.get("aspect_range", "").split()
        if len(aspect) != 2 or not all(is_number(value) for value in aspect):
            missing.append("aspect_range")
        if missing:
            self.fault("settings: no value for " + " ".join(missing))
            return False
        self.die_area_max = self.number("die_area_max")
        self.utilization_min = self.number("utilization_min")
        self.aspect_range = tuple(float(value) for value in aspect)
        return ready

    def named(self, pattern):
        return sorted((macro for macro in self.macros if fnmatch.fnmatchcase(macro.name, pattern)),
                      key=lambda macro: macro.name)

    def oriented(self, label, macros, orientations):
        """Each macro, in name order, in the orientation listed for it.
        Returns the number of faults."""
        wrong = ["%s %s, not %s" % (macro.name, orientation_text(macro.orient), orientation_text(wanted))
                 for macro, wanted in zip(macros, orientations) if macro.orient != wanted]
        if wrong:
            self.fault("%s orientation: %s" % (label, ", ".join(wrong)))
        return int(bool(wrong))

    def arrangement(self):
        links = self.link_bank_macros()
        stage = self.stage_stack(links)
        if stage:
            self.oriented("staging SRAMs", stage, ["FN", "FN"])
        self.link_block()
        self.head_pair(links)
        tags, free = self.corner_stacks()
        if tags and free:
            self.oriented("tag SRAMs", tags, ["FN", "FN"])
            self.oriented("free-ID SRAMs", free, ["N", "N"])
        self.band(links)

    def link_block(self):
        """Two facing pairs, two high. Banks 0 to 3 stand along the top edge
        (MY, R0, MY, R0), and each of banks 4 to 7 one halo under the bank
        numbered four lower, mirrored in y."""
        halo = self.number("macro_halo")
        banks = sorted(self.link_bank_macros(), key=lambda macro: macro.name)
        if len(banks) != LINK_BANKS:
            self.fault("link banks: %d found by instance name %s, not %d"
                       % (len(banks), self.settings.get("link_bank_pattern", ""), LINK_BANKS))
            return
        if not self.link_bank_size([macro.name for macro in banks]):
            return
        upper, lower = banks[:4], banks[4:]
        faults = self.oriented("link banks upper row", upper, ["FN", "N", "FN", "N"])

        for macro in upper:
            if self.height - macro.y1 > FLUSH_TOLERANCE:
                self.fault("link bank %s %.3f um below the top edge" % (macro.name, self.height - macro.y1))
                faults += 1
        for above, below in zip(upper, lower):
            if abs(below.x0 - above.x0) > 0.001 or abs(above.y0 - below.y1 - halo) > HALO_TOLERANCE:
                self.fault("link bank %s at %s, not one halo under %s at %s"
                           % (below.name, point_text((below.x0, below.y0)), above.name,
                              point_text((above.x0, above.y0))))
                faults += 1
            if below.orient != MIRROR_IN_Y[above.orient]:
                self.fault("link bank %s %s under %s %s, not its mirror in y %s"
                           % (below.name, orientation_text(below.orient), above.name,
                              orientation_text(above.orient), orientation_text(MIRROR_IN_Y[above.orient])))
                faults += 1

        link_channel = self.number("link_channel")
        for pair in range(2):
            left, right = upper[2 * pair], upper[2 * pair + 1]
            channel = right.x0 - left.x1
            if abs(channel - link_channel) > CHANNEL_TOLERANCE:
                self.fault("link pair %d (%s, %s) channel %.3f um, %.1f in the settings"
                           % (pair, left.name, right.name, channel, link_channel))
                faults += 1
        gap = upper[2].x0 - upper[1].x1
        if abs(gap) > HALO_TOLERANCE:
            self.fault("link pairs 0 and 1 %.3f um apart, not back to back" % gap)
            faults += 1
        if not faults:
            self.passed("link banks: %d found by instance name, two facing pairs two high, lower row mirrored in y, "
                        "channels %.3f and %.3f um" % (len(banks), upper[1].x0 - upper[0].x1,
                                                       upper[3].x0 - upper[2].x1))

    def head_pair(self, links):
        """Head-cache data: one facing pair two high (data0 MY over data1
        R180, data2 R0 over data3 MX), backed onto the link block."""
        data = self.named(HEAD_DATA_PATTERN)
        if len(data) != 4:
            self.fault("head data SRAMs: %d found by instance name %s, not 4" % (len(data), HEAD_DATA_PATTERN))
            return
        faults = self.oriented("head data SRAMs", data, ["FN", "S", "N", "FS"])
        faults += self.column("head data left column", data[:2], "right")
        faults += self.column("head data right column", data[2:], "left")
        channel = min(macro.x0 for macro in data[2:]) - max(macro.x1 for macro in data[:2])
        if abs(channel - self.number("head_channel")) > CHANNEL_TOLERANCE:
            self.fault("head data channel %.3f um, %.1f in the settings" % (channel, self.number("head_channel")))
            faults += 1
        if links:
            back = min(macro.x0 for macro in data[:2]) - max(macro.x1 for macro in links)
            if abs(back) > HALO_TOLERANCE:
                self.fault("head data SRAMs %.3f um from the link banks, not backed onto them" % back)
                faults += 1
        if not faults:
            self.passed("head data SRAMs: one facing pair two high, channel %.3f um, backed onto the link banks"
                        % channel)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="+")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--reference", metavar="DEF")
    arguments = parser.parse_args()
    if not arguments.platform:
        parser.error("give --platform or set PLATFORM_DIR")

    reference = Def(arguments.reference, ("COMPONENTS", "PINS", "BLOCKAGES")) if arguments.reference else None
    sizes, blocks = read_lef(arguments.platform)
    settings = read_settings(arguments.settings)
    pin_file = pin_file_of(settings, arguments.settings)
    if settings.get("outline") in ("rectangle", "two_high"):
        kind = TwoHighChecker if settings["outline"] == "two_high" else RectangleChecker
        checker = kind(Def(arguments.def_file), settings, sizes)
        if checker.complete():
            checker.outline()
            checker.utilization()
            checker.channels()
            checker.arrangement()
            checker.pins()
            checker.pin_order(pin_file)
            checker.scan()
            checker.layers()
    else:
        checker = Checker(Def(arguments.def_file), settings, sizes)
        checker.outline()
        checker.utilization()
        checker.notch()
        checker.pins()
        checker.pin_order(pin_file)
        checker.macros()
        checker.scan()
        checker.layers()
    if reference:
        checker.against(reference, blocks)
    print("floorplan check: %d faults" % len(checker.faults))
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
