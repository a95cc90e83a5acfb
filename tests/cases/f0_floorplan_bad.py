#!/usr/bin/env python3
# ============================================================================
# f0_floorplan_bad.py  Bad copies of a placed F0 DEF
# ============================================================================
"""Writes a bad copy of a placed DEF for the floorplan check.

  arrangement  link bank 1 moved 4 um left, out of its pair and off bank 5,
               bank 7 in bank 3's orientation instead of its mirror in y,
               and the die 4 um wider
  unnamed      every link bank renamed, so that none matches the pattern

Usage: f0_floorplan_bad.py CASE DEF OUTPUT
"""

import re
import sys

MOVE_X = -4.0
WIDEN_X = 4.0
LINK_BANK = "u_link_banks.u_link_bank"
RENAMED = "u_link_banks.u_link_store"


def component(text, name):
    """The placement of one component, as a match on the DEF text."""
    found = re.search(r"^(\s*-\s+%s\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+)(\S+)"
                      % re.escape(name), text, re.M)
    if not found:
        sys.exit("%s: no placed component" % name)
    return found


def arrangement(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Bank 1 moved out of its pair
    moved = component(text, LINK_BANK + "1.u_macro")
    x = int(moved.group(2)) + int(round(MOVE_X * units))
    text = text[:moved.start(2)] + str(x) + text[moved.end(2):]

    # Bank 7 not mirrored
    upper = component(text, LINK_BANK + "3.u_macro").group(4)
    lower = component(text, LINK_BANK + "7.u_macro")
    text = text[:lower.start(4)] + upper + text[lower.end(4):]

    # Die wider
    die = re.search(r"^(DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*)(-?\d+)", text, re.M)
    if not die:
        sys.exit("no DIEAREA")
    width = int(die.group(2)) + int(round(WIDEN_X * units))
    return text[:die.start(2)] + str(width) + text[die.end(2):]


def unnamed(text):
    count = text.count(LINK_BANK)
    if not count:
        sys.exit("no %s in the DEF" % LINK_BANK)
    return text.replace(LINK_BANK, RENAMED)


def main():
    cases = {"arrangement": arrangement, "unnamed": unnamed}
    if len(sys.argv) != 4 or sys.argv[1] not in cases:
        sys.exit(__doc__)
    with open(sys.argv[2]) as source:
        text = source.read()
    text = cases[sys.argv[1]](text)
    with open(sys.argv[3], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
