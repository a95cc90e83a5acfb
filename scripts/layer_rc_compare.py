#!/usr/bin/env python3
# ============================================================================
# layer_rc_compare.py  Per-layer wire RC of the flow against sign-off
# ============================================================================
"""Compares the flow's wire resistance and capacitance with sign-off's
extraction on sample nets of a routed layout, layer by layer.

Usage: layer_rc_compare.py --def ROUTED.def --lef TECH.lef --layer-table setRC.tcl
           --reference SIGNOFF.spef [--reference-script SIGNOFF.tcl]
           --parasitics NAME=FILE.spef [--estimate NAME=FILE.spef] [--samples-out FILE]
           [--per-layer 40] [--per-cell 30]
"""

import argparse
import hashlib
import re
import sys

import numpy

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
SIGNAL_LAYERS = ROUTING_LAYERS[1:]
CONE_CELLS = ("AO32x1_", "AO332x1_")


def fail(message):
    sys.exit(f"layer_rc_compare: {message}")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Flow's layer table
# ----------------------------------------------------------------------------
def read_layer_table(path):
    """set_layer_rc and set_wire_rc values, in ohm and fF per um"""
    wires, vias, average = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
            resistance = re.search(r"-resistance\s+(\S+)", line)
            capacitance = re.search(r"-capacitance\s+(\S+)", line)
            if words[0] == "set_layer_rc" and "-layer" in options and resistance and capacitance:
                wires[options["-layer"]] = (float(resistance.group(1)) * 1e3, float(capacitance.group(1)))
            elif words[0] == "set_layer_rc" and "-via" in options and resistance:
                vias[options["-via"]] = float(resistance.group(1)) * 1e3
            elif words[0] == "set_wire_rc" and words[1] in ("-signal", "-clock") and resistance and capacitance:
                average[words[1][1:]] = (float(resistance.group(1)) * 1e3, float(capacitance.group(1)))
            else:
                fail(f"{path}:{number}: line not understood: {line}")
    missing = [layer for layer in ROUTING_LAYERS if layer not in wires] + [via for via in CUT_LAYERS if via not in vias]
    if missing:
        fail(f"{path}: no value for {' '.join(missing)}")
    return wires, vias, average


def read_reference_cuts(path):
    """Cut resistance (ohm) that sign-off sets on the technology before it
    extracts"""
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+::so::cuts\s+\[list\s+(.*)\]", line)
            if found:
                words = [word.strip('"') for word in found.group(1).split()]
                return {cut: float(value) for cut, value in zip(words[::2], words[1::2])}
    fail(f"{path}: no cut resistance")


# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
def read_lef_vias(path):
    cuts = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "LAYER" and words[1].startswith("V"):
                cuts[name] = words[1].rstrip(";")
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return cuts


def read_def(path, cuts):
    """Masters of the components and, per net, its pins, wire length by
    layer (um) and vias by cut layer"""
    masters, nets = {}, {}
    section, scale = None, None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            if section is None:
                continue
            if scale is None:
                fail(f"{path}: no UNITS ahead of {section}")
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                layers = [word for word in statement if re.fullmatch(r"V\d", word)]
                if layers:
                    cuts[statement[1]] = layers[0]
            elif section == "COMPONENTS":
                masters[plain(statement[1])] = statement[2]
            else:
                nets[plain(statement[1])] = parse_net(statement, cuts, scale)
            statement = []
    if not nets:
        fail(f"{path}: no routed nets")
    return masters, nets


def parse_net(words, cuts, scale):
    pins, lengths, vias = [], {}, {}
    position = 2
    while position < len(words) and words[position] == "(":
        pins.append((plain(words[position + 1]), words[position + 2]))
        position += 4
    layer, point = None, None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer, point = words[position + 1], None
            position += 2
            continue
        if word == "(" and layer:
            x, y = words[position + 1], words[position + 2]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / scale
            point = (x, y)
            position = words.index(")", position) + 1
            continue
        if word == "RECT":
            position = words.index(")", position) + 1
            continue
        if layer and word in cuts:
            vias[cuts[word]] = vias.get(cuts[word], 0) + 1
        elif layer and re.fullmatch(r"[A-Za-z]\w*", word) and word not in ("MASK", "TAPER", "VIRTUAL", "SHAPE", "USE",
                                                                           "SIGNAL", "CLOCK", "POWER", "GROUND",
                                                                           "SOURCE", "TIMING", "WEIGHT", "NONDEFAULTRULE"):
            fail(f"via {word} of no known cut layer")
        position += 1
    return {"pins": pins, "lengths": lengths, "vias": vias}


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def read_spef(path, wanted):
    """Total capacitance (fF, couplings in full) and resistance (ohm) of the
    wanted nets"""
    names, found = {}, {}
    capacitance_scale, resistance_scale = 1e3, 1.0
    net, part, capacitance, resistance = None, None, 0.0, 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                token = line.split()[1]
                name = plain(names.get(token, token))
                net = name if name in wanted else None
                part, capacitance, resistance = None, 0.0, 0.0
            elif net is None:
                if line.startswith("*") and not line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) == 2 and words[0][1:].isdigit():
                        names[words[0]] = words[1]
                continue
            elif line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                found[net] = (capacitance * capacitance_scale, resistance * resistance_scale)
                net = None
            elif line.startswith("*"):
                part = None
            elif part == "cap":
                capacitance += float(line.split()[-1])
            elif part == "res":
                resistance += float(line.split()[-1])
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path}: {len(missing)} sample nets missing, first {missing[0]}")
    return found


# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------
def spread_pick(names, count):
    """A fixed sample that does not follow name order"""
    return sorted(names, key=lambda name: hashlib.sha1(name.encode()).hexdigest())[:count]


def pick_samples(masters, nets, per_layer, per_cell):
    samples = {}
    for layer in SIGNAL_LAYERS:
        single = [name for name, net in nets.items() if sum(net["lengths"].values()) >= 20.0
                  and net["lengths"].get(layer, 0.0) >= 0.85 * sum(net["lengths"].values())]
        if len(single) < 5:
            fail(f"fewer than 5 nets run mainly on {layer}")
        for name in spread_pick(single, per_layer):
            samples[name] = f"mainly {layer}"
    for cell in CONE_CELLS:
        driven = [name for name, net in nets.items() if net["lengths"] and
                  any(masters.get(inst, "").startswith(cell) and pin == "Y" for inst, pin in net["pins"])]
        if not driven:
            fail(f"no routed net driven by {cell.rstrip('_')}")
        for name in spread_pick(driven, per_cell):
            samples[name] = f"{cell.rstrip('_')} output"
    return samples


# ----------------------------------------------------------------------------
# Per-layer fit
# ----------------------------------------------------------------------------
def fit(rows, values):
    rows, values = numpy.array(rows, dtype=float), numpy.array(values, dtype=float)
    solution = numpy.linalg.lstsq(rows, values, rcond=None)[0]
    residual = (values - rows @ solution) / values
    return solution, float(numpy.sqrt(numpy.mean(residual ** 2)))


def percent(own, reference):
    return 100.0 * (own / reference - 1.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-table", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reference-script")
    parser.add_argument("--parasitics", action="append", required=True)
    parser.add_argument("--estimate", action="append", default=[])
    parser.add_argument("--samples-out")
    parser.add_argument("--per-layer", type=int, default=40)
    parser.add_argument("--per-cell", type=int, default=30)
    arguments = parser.parse_args()

    wires, vias, average = read_layer_table(arguments.layer_table)
    masters, nets = read_def(arguments.def_file, read_lef_vias(arguments.lef))
    samples = pick_samples(masters, nets, arguments.per_layer, arguments.per_cell)
    if arguments.samples_out:
        with open(arguments.samples_out, "w") as handle:
            handle.writelines(f"{net}\t{kind}\n" for net, kind in samples.items())
    sources = {"sign-off": read_spef(arguments.reference, samples)}
    for entry in arguments.parasitics + arguments.estimate:
        name, _, path = entry.partition("=")
        if not path or name in sources:
            fail(f"--parasitics {entry}: NAME=FILE with a new name expected")
        sources[name] = read_spef(path, samples)
    names = list(sources)
    extractions = names[:1 + len(arguments.parasitics)]
    groups = sorted(set(samples.values()))
    members = {group: [net for net in samples if samples[net] == group] for group in groups}
    members["all"] = list(samples)

    print(f"{len(samples)} sample nets of {len(nets)}: "
          + ", ".join(f"{len(members[group])} {group}" for group in groups))
    print()

    # Flow's layer table
    cuts = read_reference_cuts(arguments.reference_script) if arguments.reference_script else {}
    print("Flow's layer table (ohm/um, fF/um; cuts in ohm)")
    for layer in ROUTING_LAYERS:
        print(f"  {layer:6s} R {wires[layer][0]:8.2f}  C {wires[layer][1]:8.4f}")
    for cut in CUT_LAYERS:
        reference = f"  sign-off sets {cuts[cut]:.1f}" if cut in cuts else ""
        print(f"  {cut:6s} R {vias[cut]:8.2f}{reference}")
    for kind, (resistance, capacitance) in sorted(average.items()):
        print(f"  {kind:6s} R {resistance:8.2f}  C {capacitance:8.4f}  (set_wire_rc)")
    unset = [cut for cut in CUT_LAYERS if cut in cuts and abs(cuts[cut] - vias[cut]) > 0.05]
    if unset:
        print(f"  cut resistance differs from sign-off's on {' '.join(unset)}")
    print()

    # Totals by group
    print("Sample totals: capacitance (fF, couplings in full) and resistance (ohm)")
    print(f"  {'nets':16s}" + "".join(f" {name + ' C':>18s} {name + ' R':>18s}" for name in names))
    for group, group_nets in members.items():
        print(f"  {group:16s}" + "".join(f" {sum(sources[name][net][0] for net in group_nets):18.2f}"
                                          f" {sum(sources[name][net][1] for net in group_nets):18.0f}" for name in names))
    print()
    print("Sample totals against sign-off (%)")
    print(f"  {'nets':16s}" + "".join(f" {name + ' C':>18s} {name + ' R':>18s}" for name in names[1:]))
    for group, group_nets in members.items():
        line = f"  {group:16s}"
        for name in names[1:]:
            for index in (0, 1):
                own = sum(sources[name][net][index] for net in group_nets)
                line += f" {percent(own, sum(sources['sign-off'][net][index] for net in group_nets)):+18.1f}"
        print(line)
    print()

    # Per-layer values of each extraction
    long_nets = [net for net in samples if samples[net].startswith("mainly")]
    layers = [layer for layer in ROUTING_LAYERS if any(nets[net]["lengths"].get(layer, 0.0) > 0 for net in samples)]
    cut_layers = [cut for cut in CUT_LAYERS if any(nets[net]["vias"].get(cut, 0) for net in samples)]
    rows_c = [[nets[net]["lengths"].get(layer, 0.0) for layer in layers] + [sum(nets[net]["vias"].values())]
              for net in long_nets]
    rows_r = [[nets[net]["lengths"].get(layer, 0.0) for layer in layers] + [nets[net]["vias"].get(cut, 0) for cut in cut_layers]
              for net in samples]
    fits = {}
    for name in extractions:
        fits[name] = (fit(rows_c, [sources[name][net][0] for net in long_nets]),
                      fit(rows_r, [sources[name][net][1] for net in samples]))
    print("Per-layer values fitted to each extraction: C over the nets that run mainly on one layer,")
    print("R over all sample nets; the table's values beside them")
    print(f"  {'layer':8s} {'table C':>9s}" + "".join(f" {name + ' C':>18s}" for name in extractions)
          + f" {'table R':>9s}" + "".join(f" {name + ' R':>18s}" for name in extractions))
    for index, layer in enumerate(layers):
        print(f"  {layer:8s} {wires[layer][1]:9.4f}" + "".join(f" {fits[name][0][0][index]:18.4f}" for name in extractions)
              + f" {wires[layer][0]:9.2f}" + "".join(f" {fits[name][1][0][index]:18.2f}" for name in extractions))
    print(f"  {'per via':8s} {'-':>9s}" + "".join(f" {fits[name][0][0][len(layers)]:18.4f}" for name in extractions))
    for index, cut in enumerate(cut_layers):
        print(f"  {cut:8s} {'':9s}" + " " * 19 * len(extractions) + f" {vias[cut]:9.2f}"
              + "".join(f" {fits[name][1][0][len(layers) + index]:18.2f}" for name in extractions))
    print(f"  {'rms':8s} {'':9s}" + "".join(f" {100 * fits[name][0][1]:17.1f}%" for name in extractions)
          + f" {'':9s}" + "".join(f" {100 * fits[name][1][1]:17.1f}%" for name in extractions))
    print()

    # Pin and via share of the cones
    print("Cone nets: wire by the fitted per-layer C, the rest is the share of pins and vias (fF)")
    for group in [group for group in groups if group.endswith("output")]:
        group_nets = members[group]
        line = f"  {group:16s} {sum(sum(nets[net]['lengths'].values()) for net in group_nets):8.1f} um"
        for name in extractions:
            wire = sum(sum(nets[net]["lengths"].get(layer, 0.0) * fits[name][0][0][index] for index, layer in enumerate(layers))
                       for net in group_nets)
            total = sum(sources[name][net][0] for net in group_nets)
            line += f"   {name} wire {wire:.2f} rest {total - wire:.2f}"
        print(line)
    print()

    # Flow's table on the routed wire
    table_c = sum(nets[net]["lengths"].get(layer, 0.0) * wires[layer][1] for net in samples for layer in ROUTING_LAYERS)
    table_r = sum(nets[net]["lengths"].get(layer, 0.0) * wires[layer][0] for net in samples for layer in ROUTING_LAYERS) \
        + sum(count * vias[cut] for net in samples for cut, count in nets[net]["vias"].items() if cut in vias)
    reference_c = sum(sources["sign-off"][net][0] for net in samples)
    reference_r = sum(sources["sign-off"][net][1] for net in samples)
    print(f"Flow's layer table on the routed wire and vias of the samples: C {table_c:.2f} fF "
          f"({percent(table_c, reference_c):+.1f}%), R {table_r:.0f} ohm ({percent(table_r, reference_r):+.1f}%)")


if __name__ == "__main__":
    main()
