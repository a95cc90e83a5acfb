#!/usr/bin/env python3
# ============================================================================
# synth_cell_classes.py  Synthesized cells of two netlists by class
# ============================================================================
"""Usage: synth_cell_classes.py BEFORE_CELLS_REPORT AFTER_CELLS_REPORT

Counts the cells and area of each synthesis cell report by class and prints
both side by side. The classes must add up to the report's own total."""

import collections
import re
import sys

CLASSES = [
    ("flops",                 r"(DFF|SDF|DHL|DLL)"),
    ("clock gates",           r"ICG"),
    ("buffers and inverters", r"(BUF|INV|HB)"),
    ("AND-OR and mux",        r"(AO|OA|MUX|A2O|O2A)"),
    ("macros",                r"fakeram"),
    ("other logic",           r""),
]


def classes(path):
    counts = collections.OrderedDict((name, [0, 0.0]) for name, pattern in CLASSES)
    total = None
    with open(path) as report:
        for line in report:
            match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if not match:
                continue
            number, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            if cell == "cells":
                total = (number, area)
                continue
            name = next(name for name, pattern in CLASSES if re.match(pattern, cell))
            counts[name][0] += number
            counts[name][1] += area
    if total is None:
        sys.exit("%s: no total line" % path)
    cells = sum(value[0] for value in counts.values())
    area = sum(value[1] for value in counts.values())
    if cells != total[0] or abs(area - total[1]) > 0.01 * len(counts):
        sys.exit("%s: classes hold %d cells and %.3f um2, the report %d and %.3f" % (path, cells, area, *total))
    counts["total"] = [cells, area]
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = classes(sys.argv[1]), classes(sys.argv[2])
    print("%-22s %8s %10s %8s %10s %8s %10s" % ("class", "cells", "um2", "cells", "um2", "change", "um2"))
    for name in before:
        print("%-22s %8d %10.1f %8d %10.1f %+8d %+10.1f" % (name, before[name][0], before[name][1], after[name][0],
              after[name][1], after[name][0] - before[name][0], after[name][1] - before[name][1]))


if __name__ == "__main__":
    main()
