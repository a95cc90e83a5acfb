#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift testbench for a gate-level netlist
# ============================================================================
"""Scan shift testbench for a gate-level netlist of hoiho_ctw. Chain lengths
from the stitch report, when given, must match the netlist.

Usage: scan_shift.py NETLIST OUTPUT_DIR [--report PLACE_LOG] [--platform DIR]
"""

import argparse
import glob
import os
import random
import re
import sys
from collections import defaultdict

CHAINS = 16
EXTRA_CYCLES = 40
FLOP = re.compile(r"^SDF[HL]x")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
MACROS = ["fakeram7_2048x39", "fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x34"]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        self.top = header.group(1)
        body = text[header.end():text.rindex("endmodule")]
        self.ports = []
        self.instances = []
        alias = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+)$",
                                   statement, re.S)
            if declaration:
                direction, width, names = declaration.groups()
                for name in names.split(","):
                    self.ports.append((direction, width.replace(" ", "") if width else "", net_name(name)))
                continue
            if re.match(r"^(wire|supply0|supply1|tri)\b", statement):
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                alias[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                master, name, pins = instance.groups()
                connections = {pin: net_name(net) for pin, net in
                               re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins)}
                self.instances.append((master, net_name(name), connections))
        self.alias = alias

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def trace_chains(netlist):
    loads = defaultdict(list)
    outputs = {}
    for master, name, connections in netlist.instances:
        for pin, net in connections.items():
            net = netlist.canonical(net)
            if FLOP.match(master) and pin == "SI":
                loads[net].append(("flop", name, master))
            elif PASSING.match(master) and pin == "A":
                loads[net].append(("pass", name, master))
            if pin in ("QN", "Q", "Y"):
                outputs[name] = net

    chains = []
    faults = []
    for chain in range(CHAINS):
        net = netlist.canonical("scan_in[%d]" % chain)
        end = netlist.canonical("scan_out[%d]" % chain)
        flops = 0
        inverters = 0
        closed = False
        while flops < len(netlist.instances):
            # Follow buffers and inverters to the next flop or the chain end
            frontier = [(net, 0)]
            found = []
            end_inversions = None
            while frontier:
                current, inversions = frontier.pop()
                if current == end:
                    end_inversions = inversions
                for kind, name, master in loads.get(current, []):
                    if kind == "flop":
                        found.append((name, inversions))
                    else:
                        step = 1 if INVERTING.match(master) else 0
                        frontier.append((outputs.get(name), inversions + step))
            if len(found) == 1:
                name, inversions = found[0]
                flops += 1
                inverters += inversions
                net = outputs.get(name)
                continue
            if end_inversions is not None and not found:
                closed = True
                inverters += end_inversions
            elif found:
                faults.append("chain %d forks into %d flops after %d flops" % (chain, len(found), flops))
            else:
                faults.append("chain %d is cut after %d flops" % (chain, flops))
            break
        chains.append({"length": flops, "inverters": inverters, "closed": closed})
    return chains, faults


def stitch_lengths(path):
    with open(path) as log:
        found = re.search(r"scan chains \(chain:flops\):\s*(.*)", log.read())
    if not found:
        raise ValueError("no chain lengths in %s" % path)
    return {int(chain): int(length) for chain, length in
            (item.split(":") for item in found.group(1).split())}


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models RVT only. The LVT and SLVT cells share its function, so
# each is a copy of the RVT text under the other suffix, less the UDPs
# that the RVT files already define.
def cell_models(platform, masters, output_dir):
    kit = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    if not kit:
        raise FileNotFoundError("no cell models under %s" % platform)
    files = list(kit)
    defined = set()
    for path in kit:
        with open(path) as source:
            text = source.read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        stripped = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.M | re.S)
        for flavor in ("L", "SL"):
            copy = os.path.join(os.path.abspath(output_dir), "%s_%s.v" % (os.path.basename(path)[:-2], flavor))
            with open(copy, "w") as target:
                target.write(stripped.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor))
            files.append(copy)
    defined.update(name.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor)
                   for name in list(defined) for flavor in ("L", "SL"))

    for macro in MACROS:
        for suffix in (".v", ".sv"):
            path = os.path.join(platform, "verilog", macro + suffix)
            if os.path.exists(path):
                files.append(path)
                defined.add(macro)
                break

    # Taps, fill and decap carry no signal pins and get empty modules.
    missing = []
    stubs = []
    for master, connected in sorted(masters.items()):
        if master in defined:
            continue
        if connected:
            missing.append(master)
        else:
            stubs.append("module %s;\nendmodule\n" % master)
    if stubs:
        path = os.path.join(os.path.abspath(output_dir), "physical_cells.v")
        with open(path, "w") as target:
            target.write("".join(stubs))
        files.append(path)
    return files, missing


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def testbench(netlist, chains, cycles):
    randomness = random.Random(1)
    patterns = [randomness.getrandbits(cycles) for chain in range(CHAINS)]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    flips = ", ".join(str((chain["length"] + chain["inverters"]) % 2) for chain in chains)
    pattern_list = ",\n        ".join("%d'h%x" % (cycles, pattern) for pattern in patterns)

    declarations = []
    connections = []
    for direction, width, name in netlist.ports:
        if name in ("core_clk", "dec_clk", "scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
            continue
        kind = "wire" if direction == "output" else "logic"
        declarations.append("    %s %s%s;" % (kind, width + " " if width else "", name))
        connections.append(".%s(%s)" % (name, name))
    drives = [name for direction, width, name in netlist.ports
              if direction == "input" and name not in ("core_clk", "dec_clk", "scan_in")]

    return """`timescale 1ns/1ps

// ============================================================================
// scan_shift_tb.sv  Shift through every scan chain
// ============================================================================
module scan_shift_tb;

    localparam int CHAINS = %(chains)d;
    localparam int CYCLES = %(cycles)d;
    localparam int LENGTH [CHAINS] = '{%(lengths)s};
    localparam bit FLIP [CHAINS] = '{%(flips)s};
    localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{
        %(patterns)s};

    logic        core_clk = 1'b0;
    logic        dec_clk  = 1'b0;
    logic [15:0] scan_in  = '0;
    wire  [15:0] scan_out;
%(declarations)s

    %(top)s dut (
        %(connections)s
    );

    always #5 core_clk = ~core_clk;
    always #5 dec_clk  = ~dec_clk;

    int errors [CHAINS];
    int failed;

    initial begin
%(drives)s
        test_mode  = 1'b1;
        scan_en    = 1'b1;
        core_rst_n = 1'b1;
        dec_rst_n  = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain]  = 0;
            scan_in[chain] = PATTERN[chain][0];
        end

        // After the edge that takes bit k, the chain end holds bit k - LENGTH + 1.
        for (int cycle = 0; cycle < CYCLES - 1; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int bit_index = cycle - LENGTH[chain] + 1;
                if (bit_index >= 0 && scan_out[chain] !== (PATTERN[chain][bit_index] ^ FLIP[chain])) begin
                    if (errors[chain] < 3)
                        $display("chain %%0d: cycle %%0d scan_out %%b, expected %%b", chain, cycle,
                                 scan_out[chain], PATTERN[chain][bit_index] ^ FLIP[chain]);
                    errors[chain]++;
                end
                scan_in[chain] = PATTERN[chain][cycle + 1];
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %%2d  %%4d flops  %%s  %%0d mismatches", chain, LENGTH[chain],
                     FLIP[chain] ? "inverted" : "direct  ", errors[chain]);
            if (errors[chain] != 0) failed++;
        end
        if (failed != 0) $error("SCAN SHIFT FAIL: %%0d of %%0d chains", failed, CHAINS);
        else $display("SCAN SHIFT PASS: %%0d chains", CHAINS);
        $finish;
    end

endmodule
""" % {
        "chains": CHAINS, "cycles": cycles, "lengths": lengths, "flips": flips, "patterns": pattern_list,
        "declarations": "\n".join(declarations), "top": netlist.top,
        "connections": ",\n        ".join(connections),
        "drives": "\n".join("        %s = '0;" % name for name in drives),
    }


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output_dir")
    parser.add_argument("--report")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()
    if not arguments.platform:
        parser.error("give --platform or set PLATFORM_DIR")
    os.makedirs(arguments.output_dir, exist_ok=True)

    netlist = Netlist(arguments.netlist)
    chains, faults = trace_chains(netlist)
    if arguments.report:
        expected = stitch_lengths(arguments.report)
        for chain, item in enumerate(chains):
            if expected.get(chain) != item["length"]:
                faults.append("chain %d holds %d flops in the netlist, %s in the stitch report"
                              % (chain, item["length"], expected.get(chain)))
                item["length"] = expected.get(chain, item["length"])

    flops = sum(1 for master, name, connections in netlist.instances if FLOP.match(master))
    print("chain  flops  inverters")
    for chain, item in enumerate(chains):
        print("%5d  %5d  %9d" % (chain, item["length"], item["inverters"]))
    print("scan flops: %d in the netlist, %d on the chains" % (flops, sum(item["length"] for item in chains)))

    masters = defaultdict(bool)
    for master, name, connections in netlist.instances:
        masters[master] |= any(connections.values())
    files, missing = cell_models(arguments.platform, masters, arguments.output_dir)
    if missing:
        faults.append("no model for " + " ".join(missing))

    cycles = max(item["length"] for item in chains) + EXTRA_CYCLES
    bench = os.path.join(arguments.output_dir, "scan_shift_tb.sv")
    with open(bench, "w") as target:
        target.write(testbench(netlist, chains, cycles))
    with open(os.path.join(arguments.output_dir, "files.f"), "w") as target:
        target.write("\n".join(["-v " + path for path in files] + [os.path.abspath(arguments.netlist), os.path.abspath(bench)]) + "\n")

    for fault in faults:
        print("FAIL  " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
