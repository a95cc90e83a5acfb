#!/usr/bin/env python3
# ============================================================================
# check_eco_xor.py  XOR of base layers before and after a metal change
# ============================================================================
"""XOR of two GDS files on every layer below M1, which a metal-only change
must leave identical.

The layers come from the kit's layer map: every drawing layer that is not a
metal or via of the routing stack (M1 and V1 upwards), with all purposes that
the map gives it. Each such drawing layer must appear in at least one of the
two layouts, so that a map that does not fit the layouts cannot pass by
comparing nothing. The XOR runs hierarchically in KLayout.

Usage: check_eco_xor.py BASE.gds CHANGED.gds LAYER_MAP [--threads N]
"""

import argparse
import re
import sys

import klayout.db as db

ROUTING = re.compile(r"^(M[1-9][0-9]*|V[1-9][0-9]*|Pad)$")

# Layers of the map for SRAM arrays, dummy gates and text, which the kit's
# standard cells never draw, so their absence proves nothing about the map.
NOT_IN_CELLS = {"Dummy", "SRAMDRC", "SRAMVT", "TEXT"}


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
def base_layers(path):
    """Names below M1 in map order, their drawing (layer, datatype) and all
    the (layer, datatype) pairs that the map gives them."""
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise ValueError("%s:%d: not a layer map line: %s" % (path, number, line))
            entries.append((fields[0], fields[1].lower(), int(fields[2]), int(fields[3])))

    drawing = {}
    for name, purpose, layer, datatype in entries:
        if purpose == "drawing" and not ROUTING.match(name):
            drawing.setdefault(name, (layer, datatype))
    if "V0" not in drawing:
        raise ValueError("%s has no V0 drawing layer" % path)
    pairs = {name: set() for name in drawing}
    for name, purpose, layer, datatype in entries:
        if name in pairs:
            pairs[name].add((layer, datatype))
    names = sorted(drawing, key=lambda name: [entry[0] for entry in entries].index(name))
    return names, drawing, pairs


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def layer_pairs(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("layer_map")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names, drawing, pairs = base_layers(arguments.layer_map)
    before, before_top = read_layout(arguments.before)
    after, after_top = read_layout(arguments.after)
    before_layers = layer_pairs(before)
    after_layers = layer_pairs(after)

    store = db.DeepShapeStore()
    store.threads = arguments.threads

    faults = []
    compared = 0
    skipped = []
    print("%-10s %-9s %10s %10s %12s" % ("layer", "gds", "base", "changed", "differences"))
    for name in names:
        required = drawing[name]
        if name in NOT_IN_CELLS:
            skipped.append("%s (%d/%d)" % ((name,) + required))
        elif required not in before_layers and required not in after_layers:
            faults.append("layer %s (%d/%d) missing from both layouts" % ((name,) + required))

        for pair in sorted(pairs[name]):
            if pair not in before_layers and pair not in after_layers:
                continue
            regions = []
            for layout, top, layers in ((before, before_top, before_layers), (after, after_top, after_layers)):
                if pair in layers:
                    regions.append(db.Region(top.begin_shapes_rec(layers[pair]), store))
                else:
                    regions.append(db.Region())
            difference = (regions[0] ^ regions[1]).count()
            compared += 1
            print("%-10s %-9s %10d %10d %12d" % (name, "%d/%d" % pair, regions[0].count(), regions[1].count(), difference))
            if difference:
                faults.append("layer %s (%d/%d): %d differences" % ((name,) + pair + (difference,)))

    if skipped:
        print("not drawn by the standard cells, so not required: %s" % ", ".join(skipped))
    if not compared:
        faults.append("no layer below M1 was found in either layout")
    for fault in faults:
        print("FAIL  %s" % fault)
    if faults:
        print("XOR FAIL: %d faults" % len(faults))
        return 1
    print("XOR PASS: %d layer purposes below M1 identical" % compared)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print("FAIL  %s" % error)
        print("XOR FAIL: the check could not run")
        sys.exit(1)
