#!/usr/bin/env python3
# ============================================================================
# power_shares.py  Workload power by share, macro and phase
# ============================================================================
"""Splits the sign-off power of the workload run by share, by macro and by
phase of the run.

The shares and the macro figures come from the power check's report and
instance table. The phase split is an estimate from the activity counts of
the same RTL: each SRAM view's dynamic power follows the rising edges at its
clock pin, the clock and sequential power follow the flop clock edges, and
the macro table, the combinational power and all leakage are taken as flat.

Usage: power_shares.py REPORT.json INSTANCES.tsv COUNTS.txt LIMITS.toml
"""

import csv
import json
import re
import sys
import tomllib


def fail(message):
    print(f"FAIL  power shares: {message}")
    sys.exit(1)


def section(lines, title):
    """Rows of the table that follows the first line starting with title"""
    for index, line in enumerate(lines):
        if line.startswith(title):
            break
    else:
        fail(f"no table '{title}' in the counts")
    rows = []
    for line in lines[index + 1:]:
        if not line.strip():
            if rows:
                break
            continue
        rows.append(line.split())
    return [row for row in rows if row[0] not in ("phase", "instance")]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    report_path, instances_path, counts_path, limits_path = sys.argv[1:]

    figures = json.load(open(report_path)).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{key} missing from {report_path}")
    table_mw = tomllib.load(open(limits_path, "rb"))["power"]["macro_mw"]

    # Views and table by macro
    macros = {}
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in table_mw:
                name = re.sub(r"\.u_macro$", "", row["instance"])
                macros[name] = {
                    "cell": row["cell"],
                    "dynamic": 1e3 * (float(row["internal_w"]) + float(row["switching_w"])),
                    "leakage": 1e3 * float(row["leakage_w"]),
                }
    if not macros:
        fail(f"no SRAM macro in {instances_path}")
    views = sum(macro["dynamic"] + macro["leakage"] for macro in macros.values())
    table = sum(table_mw[macro["cell"]] for macro in macros.values())
    if abs(views + table - figures["macro_power_mw"]) > 0.05:
        fail(f"views {views:.2f} and table {table:.2f} mW do not add up to macro_power_mw {figures['macro_power_mw']:.2f}")

    lines = open(counts_path).read().splitlines()
    phases = [(row[0] if len(row) == 4 else " ".join(row[:2]), int(row[-1])) for row in section(lines, "phase ")]
    phases = [(name, cycles) for name, cycles in phases if name != "whole run"]
    total_cycles = sum(cycles for _, cycles in phases)
    edges = {row[0]: [int(value) for value in row[1:]] for row in section(lines, "Macros: rising edges")}
    flop_rows = section(lines, "Flop clock edges by phase")
    flop_edges = [float(row[-2]) for row in flop_rows if " ".join(row[:-2]) != "whole run"]
    if len(flop_edges) != len(phases):
        fail("flop clock edges and phases differ in number")
    if set(edges) != set(macros):
        fail("macros of the counts and of the power table differ")

    shares = [("Macro power table (limits)", table), ("SRAM views", views),
              ("Clock tree and gates", figures["clock_power_mw"]),
              ("Sequential", figures["sequential_power_mw"]),
              ("Combinational", figures["combinational_power_mw"])]
    print("Power of the workload run by share, mW")
    for name, value in shares:
        print(f"  {name:32s} {value:8.2f}")
    print(f"  {'Total':32s} {figures['power_mw']:8.2f}")
    print()

    print("SRAM views by macro: clock edges over the run, dynamic and leakage, mW")
    for name in sorted(macros):
        macro = macros[name]
        clocked = sum(edges[name][:-1])
        print(f"  {name:28s} {clocked:7d} edges {100.0 * clocked / total_cycles:5.1f}%  "
              f"{macro['dynamic']:6.3f} {macro['leakage']:6.3f}")
    print()

    # Phase estimate
    print("Estimate by phase, mW")
    header = "".join(f"{name[:14]:>15s}" for name, _ in phases)
    print(f"  {'share':28s}{header}")
    whole_flop_rate = sum(flop_edges) / total_cycles
    logic = figures["clock_power_mw"] + figures["sequential_power_mw"]
    rows = {"Macro power table": [table] * len(phases), "SRAM views": [], "Clock and sequential": [],
            "Combinational": [figures["combinational_power_mw"]] * len(phases)}
    for index, (_, cycles) in enumerate(phases):
        view = 0.0
        for name, macro in macros.items():
            clocked = sum(edges[name][:-1])
            rate = edges[name][index] / cycles if cycles else 0.0
            whole_rate = clocked / total_cycles
            view += macro["leakage"] + (macro["dynamic"] * rate / whole_rate if whole_rate else 0.0)
        rows["SRAM views"].append(view)
        rate = flop_edges[index] / cycles if cycles else 0.0
        rows["Clock and sequential"].append(logic * rate / whole_flop_rate)
    for name, values in rows.items():
        print(f"  {name:28s}" + "".join(f"{value:15.2f}" for value in values))
    totals = [sum(values[index] for values in rows.values()) for index in range(len(phases))]
    print(f"  {'Total':28s}" + "".join(f"{value:15.2f}" for value in totals))
    weighted = sum(total * cycles for total, (_, cycles) in zip(totals, phases)) / total_cycles
    print(f"  cycle-weighted mean {weighted:.2f} mW against {figures['power_mw']:.2f} mW measured")


if __name__ == "__main__":
    main()
