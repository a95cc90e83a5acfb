#!/usr/bin/env python3
# ============================================================================
# activity_counts.py  Macro, register and phase activity of a bench run
# ============================================================================
"""Activity of hoiho_ctw in a value-change dump of one testbench run.

Counts each SRAM macro's enabled cycles, each register bank's change cycles,
each clock gate's open cycles and the cycles of the run's phases. The
registers are the targets of the always_ff blocks in the design's RTL files.

Usage: activity_counts.py DESIGN_JSON DUMP LOG --out COUNTS [--banks N] [--title TEXT]
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

BENCH_SCOPE = "hoiho_ctw_tb.dut"
GATE_MODULE = "ctw_clock_gate"
DOMAINS = ("core_clk", "dec_clk")
BANK_FLOPS = 8
LOG_TIME = re.compile(r"^\[(\d+)\]")


class CountError(Exception):
    pass


# ----------------------------------------------------------------------------
# RTL: modules, instances, ports and always_ff targets
# ----------------------------------------------------------------------------
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def matching(text, start, opening, closing):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise CountError("unbalanced %s at offset %d" % (opening, start))


def base_name(expression):
    found = re.match(r"\s*([A-Za-z_]\w*)", expression)
    return found.group(1) if found else ""


def block_end(text, start):
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.end()
    raise CountError("always_ff block without its end")


INDEX = r"\s*\[(?:[^\[\]]|\[[^\[\]]*\])*\]"
LHS = re.compile(r"(\{[^{}]*\}|[A-Za-z_]\w*(?:%s)*(?:\.[A-Za-z_]\w*(?:%s)*)*)\s*<=" % (INDEX, INDEX))
STATEMENT_START = re.compile(r"(;|\)|:|\bbegin|\belse|\bend)\s*$")


def assigned_names(body):
    names = set()
    for found in LHS.finditer(body):
        if not STATEMENT_START.search(body[:found.start()]):
            continue
        target = found.group(1)
        if target.startswith("{"):
            names.update(base_name(part) for part in target[1:-1].split(","))
        else:
            names.add(base_name(target))
    names.discard("")
    return names


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = set(re.findall(r"\b(?:input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s+)?"
                                    r"(?:\[[^\]]*\]\s*)*(\w+)", text))
        self.registers = {}
        for found in re.finditer(r"\balways_ff\s*@\s*\(\s*posedge\s+([^)]+?)\s*\)\s*", text):
            if not text.startswith("begin", found.end()):
                raise CountError("%s: always_ff without begin" % name)
            body = text[found.end():block_end(text, found.end())]
            for register in assigned_names(body):
                self.registers[register] = base_name(found.group(1))
        self.body = text
        self.instances = {}

    def find_instances(self, known):
        pattern = re.compile(r"\b([A-Za-z_]\w*)\s*(#\s*\()?")
        position = 0
        while True:
            found = pattern.search(self.body, position)
            if not found:
                return
            position = found.end()
            if found.group(1) not in known:
                continue
            after = found.end()
            if found.group(2):
                after = matching(self.body, found.end() - 1, "(", ")") + 1
            named = re.compile(r"\s*([A-Za-z_]\w*)\s*\(").match(self.body, after)
            if not named:
                continue
            close = matching(self.body, named.end() - 1, "(", ")")
            connections = {}
            for port in re.finditer(r"\.(\w+)\s*\(", self.body[named.end():close]):
                start = named.end() + port.end() - 1
                connections[port.group(1)] = self.body[start + 1:matching(self.body, start, "(", ")")].strip()
            self.instances[named.group(1)] = (found.group(1), connections)
            position = close


def read_rtl(paths, macro_names):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[found.group(1)] = Module(found.group(1), found.group(2))
    known = set(modules) | set(macro_names)
    for module in modules.values():
        module.find_instances(known)
    return modules


class Instance:
    def __init__(self, path, module, parent, connections):
        self.path = path
        self.module = module
        self.parent = parent
        self.connections = connections


def resolve_clock(modules, instance, net, register, gate=None):
    """Follows a register's clock through clock gates and ports to a domain,
    and gives the gate nearest the register, or None."""
    module = modules[instance.module]
    for name, (kind, connections) in module.instances.items():
        if kind == GATE_MODULE and base_name(connections.get("gated_clk", "")) == net:
            path = instance.path + "." + name if instance.path else name
            return resolve_clock(modules, instance, base_name(connections["clk"]), register, gate or path)
    if net in module.ports:
        if instance.parent is None:
            if net in DOMAINS:
                return net, gate
        elif net in instance.connections:
            return resolve_clock(modules, instance.parent, base_name(instance.connections[net]), register, gate)
    raise CountError("clock %s of register %s does not lead to %s" % (net, register, " or ".join(DOMAINS)))


# ----------------------------------------------------------------------------
# Dump header
# ----------------------------------------------------------------------------
class Variable:
    def __init__(self, scope, name, width, code, kind):
        self.scope = scope
        self.name = name
        self.width = width
        self.code = code
        self.kind = kind


def read_header(dump):
    scopes = []
    variables = []
    timescale = ""
    text = []
    lines = 0
    for line in dump:
        lines += 1
        text.append(line)
        if "$end" not in line:
            continue
        statement = " ".join(text).split()
        text = []
        if statement[0] == "$scope":
            scopes.append(statement[2])
        elif statement[0] == "$upscope":
            scopes.pop()
        elif statement[0] == "$var":
            variables.append(Variable(".".join(scopes), statement[4], int(statement[2]), statement[3], statement[1]))
        elif statement[0] == "$timescale":
            timescale = " ".join(statement[1:-1])
        elif statement[0] == "$enddefinitions":
            return variables, timescale, lines
    raise CountError("the dump ends inside its header")


# ----------------------------------------------------------------------------
# Design hierarchy in the dump
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, top, variables, macro_names):
        self.modules = modules
        self.banks = {}
        self.bank_codes = defaultdict(list)
        self.bank_domain = {}
        self.bank_gated = {}
        self.bank_gate = {}
        self.macros = {}
        self.gates = {}

        by_scope = defaultdict(list)
        children = defaultdict(set)
        for variable in variables:
            by_scope[variable.scope].append(variable)
            parts = variable.scope.split(".")
            for depth in range(1, len(parts)):
                children[".".join(parts[:depth])].add(parts[depth])
        if BENCH_SCOPE not in by_scope:
            raise CountError("scope %s absent from the dump" % BENCH_SCOPE)

        root = Instance("", top, None, {})
        self.walk(root, BENCH_SCOPE, "", by_scope, children, macro_names)

    def walk(self, instance, scope, prefix, by_scope, children, macro_names):
        module = self.modules[instance.module]
        scopes = [(scope, prefix)]
        found = set()
        pending = [(scope, prefix)]
        while pending:
            current, current_prefix = pending.pop()
            for child in sorted(children[current]):
                child_scope = current + "." + child
                if child in module.instances:
                    kind, connections = module.instances[child]
                    path = current_prefix + child
                    if kind in macro_names:
                        self.add_macro(instance.path, child_scope, by_scope)
                    elif kind in self.modules:
                        child_instance = Instance(path, kind, instance, connections)
                        if kind == GATE_MODULE:
                            self.add_gate(child_instance, child_scope, by_scope)
                        self.walk(child_instance, child_scope, path + ".", by_scope, children, macro_names)
                else:
                    scopes.append((child_scope, current_prefix + child + "."))
                    pending.append((child_scope, current_prefix + child + "."))

        for current, current_prefix in scopes:
            for variable in by_scope[current]:
                register = re.sub(r"\[.*$", "", variable.name)
                if register not in module.registers or variable.kind == "parameter":
                    continue
                found.add(register)
                key = current_prefix + register
                if variable.code not in self.bank_codes[key]:
                    self.bank_codes[key].append(variable.code)
                    self.banks[key] = self.banks.get(key, 0) + variable.width
                self.bank_domain[key], self.bank_gate[key] = resolve_clock(self.modules, instance,
                                                                           module.registers[register], key)
                self.bank_gated[key] = self.bank_gate[key] is not None
                # A gate beside the register in a generate block carries the block's prefix.
                gate = self.bank_gate[key]
                if gate and gate.rsplit(".", 1)[0] == (instance.path or gate.rsplit(".", 1)[0]) and current_prefix:
                    self.bank_gate[key] = current_prefix + gate.rsplit(".", 1)[-1]
        missing = sorted(set(module.registers) - found)
        if missing:
            raise CountError("register %s%s absent from the dump" % (prefix, missing[0]))

    def add_macro(self, wrapper, scope, by_scope):
        pins = {variable.name: variable.code for variable in by_scope[scope]}
        for pin in ("ce_in", "clk"):
            if pin not in pins:
                raise CountError("macro pin %s.%s absent from the dump" % (wrapper, pin))
        self.macros[wrapper] = (pins["ce_in"], pins["clk"])

    def add_gate(self, instance, scope, by_scope):
        pins = {variable.name: variable.code for variable in by_scope[scope]}
        if "enable" not in pins:
            raise CountError("clock gate pin %s.enable absent from the dump" % instance.path)
        domain, _ = resolve_clock(self.modules, instance.parent, base_name(instance.connections.get("clk", "")),
                                  instance.path)
        self.gates[instance.path] = (pins["enable"], domain)


# ----------------------------------------------------------------------------
# Value changes
# ----------------------------------------------------------------------------
def find_code(variables, scope, name):
    for variable in variables:
        if variable.scope == scope and variable.name == name:
            return variable.code
    raise CountError("signal %s.%s absent from the dump" % (scope, name))


class Counts:
    def __init__(self, design, variables):
        self.design = design
        self.clock = {domain: find_code(variables, BENCH_SCOPE, domain) for domain in DOMAINS}
        self.reset = find_code(variables, BENCH_SCOPE, "core_reset")
        self.offer = find_code(variables, BENCH_SCOPE, "vdec_valid")
        self.offer_config = find_code(variables, BENCH_SCOPE, "vdec_config")
        self.stored = find_code(variables, BENCH_SCOPE + ".u_tile_writer", "tiles_installed")

        self.cycles = dict.fromkeys(DOMAINS, 0)
        self.macro_enabled = {name: bytearray() for name in design.macros}
        self.macro_clocked = dict.fromkeys(design.macros, 0)
        self.macro_edges = {name: [] for name in design.macros}
        self.dec_cycle_core = []
        self.gate_open = {name: bytearray() for name in design.gates}
        self.bank_changes = dict.fromkeys(design.banks, 0)
        self.bank_last = dict.fromkeys(design.banks, -1)
        self.element_changes = defaultdict(int)
        self.element_last = {}
        self.reset_end = None
        self.first_quad = None
        self.last_store = None
        self.end_time = 0

        self.watch = defaultdict(list)
        for key, codes in design.bank_codes.items():
            for code in codes:
                self.watch[code].append(key)
        self.macro_clock_codes = defaultdict(list)
        for name, (_, clock) in design.macros.items():
            self.macro_clock_codes[clock].append(name)

    def run(self, dump, header_lines):
        values = {}
        time = None
        changes = []
        for number, line in enumerate(dump, header_lines + 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if not line[1:].isdigit():
                    raise CountError("line %d of the dump: bad time %r" % (number, line))
                if time is not None:
                    self.step(time, changes, values)
                time = int(line[1:])
                changes = []
            elif line[0] in "01xzXZ":
                if len(line) < 2:
                    raise CountError("line %d of the dump: value without a signal" % number)
                changes.append((line[1:], line[0].lower()))
            elif line[0] in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    raise CountError("line %d of the dump: bad vector %r" % (number, line))
                value = parts[0][1:].lower()
                if line[0] in "bB":
                    value = value.lstrip("0") or "0"
                changes.append((parts[1], value))
            else:
                raise CountError("line %d of the dump: cannot read %r" % (number, line))
        if time is None:
            raise CountError("the dump holds no value change")
        self.step(time, changes, values)
        self.end_time = time

    def step(self, time, changes, values):
        rising = set()
        for code, value in changes:
            if value == "1" and values.get(code) == "0":
                rising.add(code)

        # Enables are taken before this step's changes, as the edge sees them
        if self.clock["core_clk"] in rising:
            self.cycles["core_clk"] += 1
            for name, (enable, _) in self.design.macros.items():
                self.macro_enabled[name].append(values.get(enable) == "1")
            for name, (enable, domain) in self.design.gates.items():
                if domain == "core_clk":
                    self.gate_open[name].append(values.get(enable) == "1")
        if self.clock["dec_clk"] in rising:
            self.cycles["dec_clk"] += 1
            self.dec_cycle_core.append(self.cycles["core_clk"])
            for name, (enable, domain) in self.design.gates.items():
                if domain == "dec_clk":
                    self.gate_open[name].append(values.get(enable) == "1")
        for code in rising:
            for name in self.macro_clock_codes.get(code, ()):
                self.macro_clocked[name] += 1
                self.macro_edges[name].append(self.cycles["core_clk"])

        for code, value in changes:
            if values.get(code) == value:
                continue
            before = values.get(code)
            values[code] = value
            if before is None:
                continue
            for key in self.watch.get(code, ()):
                cycle = self.cycles[self.design.bank_domain[key]]
                if self.bank_last[key] != cycle:
                    self.bank_last[key] = cycle
                    self.bank_changes[key] += 1
                if self.element_last.get(code) != cycle:
                    self.element_last[code] = cycle
                    self.element_changes[code] += 1
            if code == self.reset and before == "1" and value == "0" and self.first_quad is None:
                self.reset_end = self.cycles["core_clk"]
            if code == self.stored and "x" not in before:
                self.last_store = self.cycles["core_clk"]
        if (self.first_quad is None and values.get(self.offer) == "1" and values.get(self.offer_config) == "0"
                and self.reset_end is not None):
            self.first_quad = self.cycles["core_clk"]


# ----------------------------------------------------------------------------
# Bench log
# ----------------------------------------------------------------------------
def read_log(path):
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source]
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise CountError("the bench did not print BENCH PASS in %s" % path)
    times = [int(found.group(1)) for found in map(LOG_TIME.match, lines) if found]
    if not times:
        raise CountError("no timed line in %s" % path)
    return max(times)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def unit_of(path):
    return path.split(".")[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_tables(counts, design, arguments, log_end):
    core = counts.cycles["core_clk"]
    phases = [("reset", 0, counts.reset_end), ("initialization", counts.reset_end, counts.first_quad),
              ("tile writing", counts.first_quad, counts.last_store), ("reading", counts.last_store, core)]
    lines = []
    out = lines.append

    out("Activity of %s, %s" % (arguments.title, arguments.dump))
    out("%d core_clk and %d dec_clk cycles, dump to %d, bench end %d (%s)" % (
        core, counts.cycles["dec_clk"], counts.end_time, log_end, arguments.timescale))
    out("")
    out("Phases in core_clk cycles: reset to its synchronized release, initialization to the first quad")
    out("offered, tile writing to the last tile stored, reading to the end of the run.")
    out("")
    out("%-16s %8s %8s %8s" % ("phase", "from", "to", "cycles"))
    for name, first, last in phases:
        out("%-16s %8d %8d %8d" % (name, first, last, last - first))
    out("%-16s %8d %8d %8d" % ("whole run", 0, core, core))
    out("")

    out("Macros: enabled cycles (chip enable high at a rising edge of core_clk) by phase, and the")
    out("rising edges at the macro's clock pin.")
    out("")
    out("%-34s %6s %7s %7s %7s %7s %7s" % ("instance", "reset", "init", "write", "read", "enabled", "clocked"))
    for name in sorted(design.macros):
        enabled = counts.macro_enabled[name]
        split = [sum(enabled[first:last]) for _, first, last in phases]
        out("%-34s %6d %7d %7d %7d %7d %7d" % (name, *split, sum(enabled), counts.macro_clocked[name]))
    out("%-34s %6s %7s %7s %7s %7d %7d" % ("all macros", "", "", "", "", sum(map(sum, counts.macro_enabled.values())),
                                           sum(counts.macro_clocked.values())))
    out("")

    def in_phase(cycles, first, last):
        return sum(1 for cycle in cycles if first < cycle <= last)

    out("Macros: rising edges at the macro's clock pin by phase.")
    out("")
    out("%-34s %6s %7s %7s %7s %7s" % ("instance", "reset", "init", "write", "read", "clocked"))
    for name in sorted(design.macros):
        split = [in_phase(counts.macro_edges[name], first, last) for _, first, last in phases]
        out("%-34s %6d %7d %7d %7d %7d" % (name, *split, len(counts.macro_edges[name])))
    out("")

    # Flop clock edges: an ungated flop takes every edge of its clock, a gated
    # one the edges its nearest gate lets through.
    dec_core = counts.dec_cycle_core
    edges = [0.0] * len(phases)
    for key, width in design.banks.items():
        domain = design.bank_domain[key]
        gate = design.bank_gate[key]
        gates = [gate]
        if gate and gate not in counts.gate_open:
            # A register written in a generate loop has a gate for each equal slice.
            parent, leaf = gate.rsplit(".", 1)
            gates = sorted((name for name in counts.gate_open
                            if name.startswith(parent + ".") and name.endswith("." + leaf)), key=natural)
            if not gates or width % len(gates):
                raise CountError("clock gate %s of register %s absent from the dump" % (gate, key))
        for index, (_, first, last) in enumerate(phases):
            cycles = range(first, last)
            if domain != "core_clk":
                cycles = [cycle for cycle, core_cycle in enumerate(dec_core) if first < core_cycle <= last]
            for element_gate in gates:
                opened = sum(counts.gate_open[element_gate][cycle] for cycle in cycles) if element_gate else len(cycles)
                edges[index] += width / len(gates) * opened
    out("Flop clock edges by phase, all flops of the RTL, and per core_clk cycle of the phase.")
    out("")
    out("%-16s %12s %10s" % ("phase", "edges", "per cycle"))
    for (name, first, last), count in zip(phases, edges):
        out("%-16s %12d %10.1f" % (name, count, count / max(last - first, 1)))
    out("%-16s %12d %10.1f" % ("whole run", sum(edges), sum(edges) / max(core, 1)))
    out("")

    out("Register banks of at least %d flops: cycles of the bank's clock in which any bit changes, with" % BANK_FLOPS)
    out("their share of the run's cycles, and for an array the most changes of any one element. A change")
    out("count is a lower bound on load cycles, because a load of the value already held is not seen.")
    out("")
    wide = sorted((key for key, width in design.banks.items() if width >= BANK_FLOPS),
                  key=lambda key: (-design.banks[key], key))
    shown = wide[:arguments.banks] if arguments.banks else wide
    out("%-36s %-8s %6s %8s %7s %8s" % ("bank", "clock", "width", "changes", "share", "element"))
    for key in shown:
        domain = design.bank_domain[key]
        codes = design.bank_codes[key]
        element = "%d" % max(counts.element_changes[code] for code in codes) if len(codes) > 1 else "-"
        out("%-36s %-8s %6d %8d %6.1f%% %8s" % (key, domain, design.banks[key], counts.bank_changes[key],
                                                 100.0 * counts.bank_changes[key] / max(counts.cycles[domain], 1),
                                                 element))
    if len(shown) < len(wide):
        out("(%d narrower banks of at least %d flops not listed)" % (len(wide) - len(shown), BANK_FLOPS))
    out("")
    out("Flops of the RTL by unit: on a gated clock, and in registers under %d flops." % BANK_FLOPS)
    out("")
    units = defaultdict(lambda: [0, 0, 0, 0])
    for key, width in design.banks.items():
        units[unit_of(key)][0] += width
        if design.bank_gated[key]:
            units[unit_of(key)][1] += width
        if width < BANK_FLOPS:
            units[unit_of(key)][2] += width
            units[unit_of(key)][3] += 1
    out("%-20s %6s %6s %13s" % ("unit", "flops", "gated", "narrow flops"))
    for unit, (flops, gated, narrow, registers) in sorted(units.items(), key=lambda item: (-item[1][0], item[0])):
        out("%-20s %6d %6d %5d in %3d" % (unit, flops, gated, narrow, registers))
    out("%-20s %6d %6d" % ("all", sum(unit[0] for unit in units.values()), sum(unit[1] for unit in units.values())))
    out("")

    out("Clock gates: cycles in which the enable is high at a rising edge of the gate's clock.")
    out("")
    out("%-40s %-8s %8s %7s" % ("gate", "clock", "open", "share"))
    for name in sorted(design.gates, key=natural):
        domain = design.gates[name][1]
        opened = sum(counts.gate_open[name])
        out("%-40s %-8s %8d %6.1f%%" % (name, domain, opened, 100.0 * opened / max(counts.cycles[domain], 1)))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def count(arguments):
    with open(arguments.design) as source:
        description = json.load(source)
    modules = read_rtl(description["files"], description["macros"])
    if description["top"] not in modules:
        raise CountError("top module %s not in the RTL files" % description["top"])

    try:
        dump = open(arguments.dump)
    except OSError as error:
        raise CountError("cannot read the dump: %s" % error)
    if os.fstat(dump.fileno()).st_size == 0:
        raise CountError("the dump %s is empty" % arguments.dump)
    with dump:
        variables, arguments.timescale, header_lines = read_header(dump)
        design = Design(modules, description["top"], variables, description["macros"])
        if not design.macros:
            raise CountError("no macro found in the dump")
        counts = Counts(design, variables)
        counts.run(dump, header_lines)

    log_end = read_log(arguments.log)
    period = counts.end_time / max(counts.cycles["core_clk"], 1)
    if counts.end_time + 2 * period < log_end:
        raise CountError("the dump ends at %d, before the bench's end at %d" % (counts.end_time, log_end))
    for name, value in (("the end of reset", counts.reset_end), ("the first quad offered", counts.first_quad),
                        ("a stored tile", counts.last_store)):
        if value is None:
            raise CountError("%s not found in the dump" % name)
    return write_tables(counts, design, arguments, log_end)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="design description (JSON)")
    parser.add_argument("dump", help="value-change dump of the run")
    parser.add_argument("log", help="the run's bench log")
    parser.add_argument("--out", required=True, help="table file to write")
    parser.add_argument("--banks", type=int, default=0, help="list only the N widest banks")
    parser.add_argument("--title", default="the workload run", help="run named in the first line")
    arguments = parser.parse_args()

    try:
        lines = count(arguments)
    except (CountError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL  activity counts: %s" % error)
        return 1
    with open(arguments.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    print("activity counts written to %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
