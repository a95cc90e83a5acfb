#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Spare count and cover on a placed DEF
# ============================================================================
"""Spare count and cover of a placed DEF of hoiho_ctw.

Usage: check_spares.py DEF SETTINGS [SETTINGS ...] [--platform DIR]

Later settings files override earlier ones. Where the settings set
spare_channels to all, every pin channel between macros side by side must
hold a cluster centre.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

from check_floorplan import Def, read_lef_sizes, read_settings

SHARE_MIN = 2.0
REACH = 20.0
KINDS = [
    ("inverter", r"^INV"),
    ("nand2", r"^NAND2"),
    ("nor2", r"^NOR2"),
    ("aoi22", r"^AOI22"),
    ("xor2", r"^XOR2"),
    ("ao22", r"^AO22"),
    ("scan flop", r"^SDF[HL]"),
]
NOT_COUNTED = r"^(TAPCELL|TIE|FILLER|DECAP)"
SPARE_NAME = re.compile(r"^spare_c(\d+)_")


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
def count(design, sizes):
    counted = 0
    by_kind = defaultdict(int)
    clusters = defaultdict(list)
    kinds_of = defaultdict(set)
    faults = []
    for name, (master, x, y, orient, status) in design.components.items():
        spare = SPARE_NAME.match(name)
        if spare:
            width, height = sizes.get(master, (0.0, 0.0))
            clusters[spare.group(1)].append((x, y, x + width, y + height))
        if master.startswith("fakeram") or re.match(NOT_COUNTED, master):
            continue
        counted += 1
        if not spare:
            continue
        for kind, pattern in KINDS:
            if re.match(pattern, master):
                by_kind[kind] += 1
                kinds_of[spare.group(1)].add(kind)
                break
        else:
            faults.append("spare %s is a %s, of no spare kind" % (name, master))

    spares = sum(by_kind.values())
    share = 100.0 * spares / counted if counted else 0.0
    print("%-12s %6s" % ("kind", "cells"))
    for kind, pattern in KINDS:
        print("%-12s %6d" % (kind, by_kind[kind]))
    print("%-12s %6d" % ("spares", spares))
    print("%-12s %6d" % ("counted", counted))
    print("spares: %d cells in %d clusters, %.2f%% of %d counted cells (limit %.1f%%)"
          % (spares, len(clusters), share, counted, SHARE_MIN))
    if share < SHARE_MIN:
        faults.append("spare count short: %.2f%% of the instances, below %.1f%%" % (share, SHARE_MIN))
    for cluster in sorted(clusters, key=int):
        missing = [kind for kind, pattern in KINDS if kind not in kinds_of[cluster]]
        if missing:
            faults.append("cluster %s lacks %s" % (cluster, ", ".join(missing)))
    return clusters, faults


# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------
def cover(design, settings, sizes, clusters):
    site_width = float(settings["site_width"])
    row_height = float(settings["row_height"])
    width = float(settings["core_width"])
    height = float(settings["core_height"])
    notch = (width - float(settings["notch_width"]), height - float(settings["notch_height"]), width, height)
    blocked = [notch]
    for name, (master, x, y, orient, status) in design.components.items():
        if master.startswith("fakeram"):
            macro_width, macro_height = sizes[master]
            blocked.append((x, y, x + macro_width, y + macro_height))

    centres = numpy.array([((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0)
                           for boxes in clusters.values()]).reshape(-1, 2)
    sites = 0
    uncovered = 0
    worst = (0.0, None)
    for x0, y, x1 in design.rows:
        xs = numpy.arange(x0 + site_width / 2.0, x1, site_width)
        middle = y + row_height / 2.0
        keep = numpy.ones(len(xs), dtype=bool)
        for bx0, by0, bx1, by1 in blocked:
            if by0 < middle < by1:
                keep &= ~((xs > bx0) & (xs < bx1))
        xs = xs[keep]
        if not len(xs):
            continue
        sites += len(xs)
        if not len(centres):
            distance = numpy.full(len(xs), numpy.inf)
        else:
            dy = (centres[:, 1] - middle) ** 2
            distance = numpy.sqrt(((xs[:, None] - centres[None, :, 0]) ** 2 + dy[None, :]).min(axis=1))
        uncovered += int((distance > REACH).sum())
        far = int(distance.argmax())
        if distance[far] > worst[0]:
            worst = (float(distance[far]), (float(xs[far]), middle))

    location = "at (%.2f, %.2f)" % worst[1] if worst[1] else ""
    print("cover: %d sites, worst distance %.2f um %s (limit %.1f um), %d sites beyond"
          % (sites, worst[0], location, REACH, uncovered))
    if uncovered:
        return ["%d of %d sites farther than %.1f um from a cluster centre, worst %.2f um %s"
                % (uncovered, sites, REACH, worst[0], location)]
    if not sites:
        return ["no standard-cell sites found"]
    return []


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# A channel is the gap of 4 to 20 um between two macros side by side, over
# the height that both share, as the flow finds it.
def channels(design, settings, sizes, clusters):
    boxes = []
    for name, (master, x, y, orient, status) in design.components.items():
        if master.startswith("fakeram"):
            macro_width, macro_height = sizes[master]
            boxes.append((x, y, x + macro_width, y + macro_height, name))
    centres = [((min(box[0] for box in members) + max(box[2] for box in members)) / 2.0,
                (min(box[1] for box in members) + max(box[3] for box in members)) / 2.0)
               for members in clusters.values()]
    faults = []
    found = 0
    for ax0, ay0, ax1, ay1, left in boxes:
        for bx0, by0, bx1, by1, right in boxes:
            gap = bx0 - ax1
            low, high = max(ay0, by0), min(ay1, by1)
            if gap < 4.0 or gap > 20.0 or high - low < 1.0:
                continue
            if any(cx0 < bx0 and cx1 > ax1 and cy0 < high and cy1 > low for cx0, cy0, cx1, cy1, other in boxes):
                continue
            found += 1
            inside = [centre for centre in centres if ax1 < centre[0] < bx0 and low < centre[1] < high]
            print("channel %.2f to %.2f um, y %.2f to %.2f um, %.2f um wide: %d clusters"
                  % (ax1, bx0, low, high, gap, len(inside)))
            if not inside:
                faults.append("channel between %s and %s (x %.2f to %.2f um) holds no cluster" % (left, right, ax1, bx0))
    if not found:
        faults.append("no channels found between the macros")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="+")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()
    if not arguments.platform:
        parser.error("give --platform or set PLATFORM_DIR")

    design = Def(arguments.def_file)
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.platform)
    clusters, faults = count(design, sizes)
    faults += cover(design, settings, sizes, clusters)
    if settings.get("spare_channels") == "all":
        faults += channels(design, settings, sizes, clusters)
    for fault in faults:
        print("FAIL  " + fault)
    print("spare check: %d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
