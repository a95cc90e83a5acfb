#!/usr/bin/env python3
# ============================================================================
# check_spares_left.py  Free spares after a metal-only change
# ============================================================================
"""Spares left free after a metal-only change, by kind and cluster.

A spare gate is free while every input stays on its cluster's tie net
(spare_c<cluster>_zero). A spare flop keeps its clock and scan pins from the
base layout, so it is free while its D input stays on the tie net. The free
spares of the changed DEF must be those of the base DEF less the cells that
the change's spare report lists as used, and every used cell must be off its
tie net.

Usage: check_spares_left.py BASE.def CHANGED.def SPARE_REPORT
"""

import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_\d+$")
INPUTS = [
    (r"^INV", ["A"]),
    (r"^(NAND2|NOR2|XOR2)", ["A", "B"]),
    (r"^(AO22|AOI22)", ["A1", "A2", "B1", "B2"]),
    (r"^SDF", ["D"]),
]


def input_pins(master):
    for pattern, pins in INPUTS:
        if re.match(pattern, master):
            return pins
    raise ValueError("spare of an unknown cell %s" % master)


def read_spares(path):
    """Spare cells as {name: (cluster, kind, master, {pin: net})}."""
    spares = {}
    section = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                found = component.match(line)
                if found:
                    name = found.group(1).replace("\\", "")
                    match = SPARE.match(name)
                    if match and match.group(2) != "tie":
                        spares[name] = (match.group(1), match.group(2), found.group(2), {})
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("-"):
                    net = stripped.split()[1]
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if stripped.startswith("+") or stripped.startswith("NEW"):
                    continue
                for instance, pin in connection.findall(stripped):
                    instance = instance.replace("\\", "")
                    if instance in spares:
                        spares[instance][3][pin] = net
    if section is not None:
        raise ValueError("%s ends inside its %s section" % (path, section))
    if not spares:
        raise ValueError("%s holds no spare cells" % path)
    return spares


def free_spares(spares):
    free = set()
    for name, (cluster, kind, master, pins) in spares.items():
        tie = "spare_c%s_zero" % cluster
        if all(pins.get(pin) == tie for pin in input_pins(master)):
            free.add(name)
    return free


def read_used(path):
    used = set()
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 3 and SPARE.match(fields[1]):
                used.add(fields[1])
    if not used:
        raise ValueError("%s lists no used spare" % path)
    return used


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    base = read_spares(sys.argv[1])
    changed = read_spares(sys.argv[2])
    used = read_used(sys.argv[3])
    faults = []

    if set(base) != set(changed):
        faults.append("spare cells differ between the DEFs: %d before, %d after" % (len(base), len(changed)))
    free_before = free_spares(base)
    free_after = free_spares(changed)
    for name in sorted(used - set(changed)):
        faults.append("used spare %s is not in the changed DEF" % name)
    for name in sorted(used & free_after):
        faults.append("spare %s is listed as used but all its inputs are on the tie net" % name)
    for name in sorted(set(changed) - free_after - used):
        faults.append("spare %s has inputs off its tie net but the change does not list it as used" % name)
    expected = len(free_before) - len(used)
    if len(free_after) != expected:
        faults.append("%d spares free after the change, expected %d (%d before, %d used)"
                      % (len(free_after), expected, len(free_before), len(used)))

    by_kind = defaultdict(lambda: [0, 0])
    by_cluster = defaultdict(lambda: [0, 0])
    for name, (cluster, kind, master, pins) in changed.items():
        by_kind[kind][0] += 1
        by_cluster[cluster][0] += 1
        if name in free_after:
            by_kind[kind][1] += 1
            by_cluster[cluster][1] += 1
    print("%-8s %6s %6s" % ("kind", "cells", "free"))
    for kind in sorted(by_kind):
        print("%-8s %6d %6d" % (kind, by_kind[kind][0], by_kind[kind][1]))
    touched = [cluster for cluster in sorted(by_cluster, key=int) if by_cluster[cluster][1] < by_cluster[cluster][0]]
    for cluster in touched:
        names = sorted(name for name in used if changed.get(name, ("",))[0] == cluster)
        print("cluster %-4s %3d cells, %3d free, used: %s"
              % (cluster, by_cluster[cluster][0], by_cluster[cluster][1], " ".join(names)))
    print("spares: %d cells in %d clusters, %d free before the change, %d used, %d free after"
          % (len(changed), len(by_cluster), len(free_before), len(used), len(free_after)))

    for fault in faults:
        print("FAIL  " + fault)
    print("SPARES LEFT %s: %d faults" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        print("SPARES LEFT FAIL: the check could not run")
        sys.exit(1)
