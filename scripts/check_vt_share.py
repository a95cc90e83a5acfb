#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py  SLVT share of the standard cells
# ============================================================================
"""SLVT share of the standard cells in a DEF or a gate-level netlist.

Usage: check_vt_share.py DESIGN
"""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 25.0
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
NOT_COUNTED = re.compile(r"^(TAPCELL|TIE|FILLER|DECAP)")
FLAVORS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")]


# ----------------------------------------------------------------------------
# Cell masters of a DEF or a netlist
# ----------------------------------------------------------------------------
def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        text = source.read()
    masters = def_masters(text) if re.search(r"^DESIGN\s", text, re.M) else netlist_masters(text)

    flavors = Counter()
    for master in masters:
        found = CELL.match(master)
        if found and not NOT_COUNTED.match(master):
            flavors[found.group(2)] += 1
    total = sum(flavors.values())
    if not total:
        print("FAIL  no standard cells found in %s" % arguments.design)
        return 1

    print("%-6s %7s %7s" % ("vt", "cells", "share"))
    for flavor, label in FLAVORS:
        print("%-6s %7d %6.2f%%" % (label, flavors[flavor], 100.0 * flavors[flavor] / total))
    print("%-6s %7d" % ("total", total))

    share = 100.0 * flavors["SL"] / total
    if share > SLVT_LIMIT:
        print("FAIL  SLVT share %.2f%% above the %.1f%% limit" % (share, SLVT_LIMIT))
        return 1
    print("vt check: SLVT share %.2f%% within the %.1f%% limit" % (share, SLVT_LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
