#!/usr/bin/env python3
# ============================================================================
# pin_order.py  Writes the pin-order file from the top RTL's ports
# ============================================================================
"""Writes a pin-order file from the port list of rtl/hoiho_ctw.sv.

Usage: pin_order.py RTL OUTPUT [--rectangle]

With --rectangle the compositor's pins go on the right edge, as on C0's
outline, with its responses below its requests.
"""

import re
import sys

# Interface groups by edge, in their order along it (left to right on the
# bottom and top edges, bottom to top on the left and right edges)
GROUPS = [
    ("axi_write", "bottom", r"axi_(aw|w|b)"),
    ("clock",     "bottom", r"core_(clk|rst_n)$"),
    ("axi_read",  "bottom", r"axi_(ar|r)"),
    ("decoder",   "left",   r"(dec_clk|dec_rst_n|vdec_)"),
    ("request",   "notch_right", r"disp_req_"),
    ("response",  "notch_bottom", r"disp_rsp_"),
    ("test",      "top",    r"(scan_|test_mode$)"),
]
# The rectangle keeps every interface's own order. Only the compositor moves.
GROUPS_RECTANGLE = [
    ("axi_write", "bottom", r"axi_(aw|w|b)"),
    ("clock",     "bottom", r"core_(clk|rst_n)$"),
    ("axi_read",  "bottom", r"axi_(ar|r)"),
    ("decoder",   "left",   r"(dec_clk|dec_rst_n|vdec_)"),
    ("response",  "right",  r"disp_rsp_"),
    ("request",   "right",  r"disp_req_"),
    ("test",      "top",    r"(scan_|test_mode$)"),
]
LAYER = {"bottom": "M5", "top": "M5", "notch_bottom": "M5", "left": "M4", "notch_right": "M4", "right": "M4"}


def ports_of(path):
    ports = []
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)")
    with open(path) as rtl:
        for line in rtl:
            found = pattern.match(line)
            if not found:
                continue
            name = found.group(5)
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                ports.extend("%s[%d]" % (name, bit) for bit in range(low, high + 1))
            else:
                ports.append(name)
    return ports


# Handshake and beat-control pins of a wide channel stand in the middle of
# its data pins, so that the enable tree they drive spans half the bus.
MIDDLE_OF = {
    "axi_write": (r"axi_wdata\[", r"axi_(w|b)(valid|ready|last|strb|id|resp)"),
    "axi_read":  (r"axi_rdata\[", r"axi_r(valid|ready|last|id|resp)"),
}


def centre_controls(group, members):
    if group not in MIDDLE_OF:
        return members
    data_pattern, control_pattern = MIDDLE_OF[group]
    data = [port for port in members if re.match(data_pattern, port)]
    controls = [port for port in members if re.match(control_pattern, port) and port not in data]
    others = [port for port in members if port not in data and port not in controls]
    half = len(data) // 2
    return others + data[:half] + controls + data[half:]


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--rectangle"]
    if len(arguments) != 2 or len(sys.argv) > 4:
        sys.exit(__doc__)
    groups = GROUPS_RECTANGLE if "--rectangle" in sys.argv else GROUPS
    rtl, target = arguments
    ports = ports_of(rtl)
    if not ports:
        sys.exit("no ports found in " + rtl)

    rows = []
    placed = set()
    for group, edge, pattern in groups:
        members = [port for port in ports if re.match(pattern, port) and port not in placed]
        if not members:
            sys.exit("no ports for group " + group)
        placed.update(members)
        rows.append((group, edge, centre_controls(group, members)))
    missing = [port for port in ports if port not in placed]
    if missing:
        sys.exit("ports of no group: " + " ".join(missing[:8]))

    name = target.split("/")[-1]
    title = "Pin order of hoiho_ctw" + (" on the rectangle" if groups is GROUPS_RECTANGLE else "")
    with open(target, "w") as output:
        output.write("# " + "=" * 76 + "\n")
        output.write("# %s  %s\n" % (name, title))
        output.write("# " + "=" * 76 + "\n")
        output.write("# Written by scripts/pin_order.py from the top RTL's port list.\n")
        output.write("# order counts along the edge from its left or lower end.\n")
        output.write("port,edge,group,order,layer\n")
        order = {}
        for group, edge, members in rows:
            for port in members:
                order[edge] = order.get(edge, -1) + 1
                output.write("%s,%s,%s,%d,%s\n" % (port, edge, group, order[edge], LAYER[edge]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
