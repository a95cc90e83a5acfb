#!/usr/bin/env python3
# ============================================================================
# check_eco_spares.py  Spare use of a metal-only change
# ============================================================================
"""Spare cells that a metal-only change uses, from the netlists before and
after it.

Every cell of the earlier netlist must stay, with its type, and no cell may
be added. A spare (spare_c<cluster>_...) is used when any of its pins changed
net. Used spares that share a net form one group, and a group belongs to the
change whose registers it reaches through logic, scan inputs aside. A group
that reaches a clock gate's enable reaches the registers that the gate clocks. Each
group must belong to exactly one change, and each change may use at most
the given number of spares.

Usage: check_eco_spares.py A0.v A1.v [--limit 30]
       [--change NAME=REGISTER_PREFIX]...
"""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_c[0-9]+_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SCAN_PINS = {"SI", "SE"}
DEFAULT_CHANGES = ["hop limit=u_hop.", "parity flag=u_config.report_word[63]"]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Cells as {name: (type, {pin: net})}; bus pins become pin[i]."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"^\s*module\s+\S+\s*\(.*?\);", text, re.M | re.S)
    if not start or "endmodule" not in text:
        raise ValueError("%s holds no module" % path)
    body = text[start.end():text.index("endmodule")]

    cells = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for part in body.split(";"):
        part = part.strip()
        if not part or re.match(r"(wire|input|output|inout|assign|reg|supply[01])\b", part):
            continue
        found = statement.match(part + ";")
        if not found:
            raise ValueError("%s: statement not understood: %s" % (path, part[:80]))
        kind, name, pins = found.groups()
        connections = {}
        for pin_name, net in pin.findall(pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections["%s[%d]" % (pin_name, index)] = bit
            elif net:
                connections[pin_name] = net
        cells[name.lstrip("\\")] = (kind, connections)
    if not cells:
        raise ValueError("%s holds no cells" % path)
    return cells


def is_output(kind, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def loads_by_net(cells):
    loads = defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin_name, net in pins.items():
            if not is_output(kind, pin_name):
                loads[net].append((name, pin_name))
    return loads


# ----------------------------------------------------------------------------
# Groups and changes
# ----------------------------------------------------------------------------
def spare_groups(used, cells):
    """Used spares joined where one drives another. Nets that they only read
    in common do not join them."""
    driven = {}
    for name in used:
        kind, pins = cells[name]
        for pin, net in pins.items():
            if is_output(kind, pin):
                driven[net] = name
    by_net = defaultdict(set)
    for name in used:
        for net in cells[name][1].values():
            if net in driven:
                by_net[net].update((name, driven[net]))
    group_of = {name: name for name in used}

    def root(name):
        while group_of[name] != name:
            group_of[name] = group_of[group_of[name]]
            name = group_of[name]
        return name

    for names in by_net.values():
        names = sorted(names)
        for name in names[1:]:
            group_of[root(name)] = root(names[0])
    groups = defaultdict(list)
    for name in used:
        groups[root(name)].append(name)
    return sorted(sorted(group) for group in groups.values())


def gated_registers(gate, cells, loads):
    """Registers that a clock gate clocks, through clock buffers, inverters
    and further gates."""
    registers = set()
    seen = {gate}
    nets = [net for pin, net in cells[gate][1].items() if pin == "GCLK"]
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            kind, pins = cells[name]
            if name in seen:
                continue
            seen.add(name)
            if CLOCK_GATE.match(kind) and pin == "CLK":
                nets.extend(net for pin_name, net in pins.items() if pin_name == "GCLK")
            elif REGISTER.match(kind) or kind.startswith("fakeram"):
                if pin in ("CLK", "clk") and not SPARE.match(name):
                    registers.add(name)
            elif CLOCK_BUFFER.match(kind):
                nets.extend(net for pin_name, net in pins.items() if is_output(kind, pin_name))
    return registers


def reached_registers(group, cells, loads):
    """Registers that the group's outputs reach through logic. A clock gate's
    enable stands for the registers that the gate clocks."""
    reached = set()
    seen = set(group)
    nets = [net for name in group for pin, net in cells[name][1].items() if is_output(cells[name][0], pin)]
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            kind, pins = cells[name]
            if CLOCK_GATE.match(kind) and pin == "ENA":
                reached |= gated_registers(name, cells, loads)
                continue
            if REGISTER.match(kind) or kind.startswith("fakeram"):
                if pin not in SCAN_PINS and not SPARE.match(name):
                    reached.add(name)
                continue
            if name in seen:
                continue
            seen.add(name)
            nets.extend(net for pin_name, net in pins.items() if is_output(kind, pin_name))
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--change", action="append", metavar="NAME=REGISTER_PREFIX")
    arguments = parser.parse_args()
    changes = [item.split("=", 1) for item in (arguments.change or DEFAULT_CHANGES)]

    before = read_netlist(arguments.before)
    after = read_netlist(arguments.after)
    faults = []

    # Cells kept with their type
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    retyped = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    for name in added:
        faults.append("cell %s (%s) added" % (name, after[name][0]))
    for name in removed:
        faults.append("cell %s (%s) removed" % (name, before[name][0]))
    for name in retyped:
        faults.append("cell %s changed from %s to %s" % (name, before[name][0], after[name][0]))
    print("cells: %d before, %d after, %d added, %d removed, %d changed in type"
          % (len(before), len(after), len(added), len(removed), len(retyped)))

    # Used spares and the change of each group
    spares = [name for name in before if SPARE.match(name) and name in after and not before[name][0].startswith("TIE")]
    used = [name for name in spares if before[name][1] != after[name][1]]
    loads = loads_by_net(after)
    count = defaultdict(int)
    for group in spare_groups(used, after):
        registers = reached_registers(group, after, loads)
        owners = [change for change, prefix in changes if any(name.startswith(prefix) for name in registers)]
        label = ", ".join(group[:4]) + (" and %d more" % (len(group) - 4) if len(group) > 4 else "")
        if len(owners) != 1:
            reason = "no change" if not owners else "both changes (%s)" % ", ".join(owners)
            faults.append("spares %s serve %s" % (label, reason))
            continue
        count[owners[0]] += len(group)
        print("group of %d spares for %s: %s" % (len(group), owners[0], label))

    print("%d of %d spares used" % (len(used), len(spares)))
    for change, prefix in changes:
        print("%-12s %3d spares (limit %d)" % (change, count[change], arguments.limit))
        if count[change] > arguments.limit:
            faults.append("%s uses %d spares, above %d" % (change, count[change], arguments.limit))
    if not used:
        faults.append("no spare is used")

    for fault in faults:
        print("FAIL  %s" % fault)
    if faults:
        print("ECO SPARES FAIL: %d faults" % len(faults))
        return 1
    print("ECO SPARES PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        print("ECO SPARES FAIL: the check could not run")
        sys.exit(1)
