#!/usr/bin/env python3
# ============================================================================
# clock_gate_table.py  Clock gate table of a stepping against C0
# ============================================================================
"""Merges the clock gate lists of one layout at the slow and fast corners
with the macro clock arrivals of a reference layout at the same corners.
The link banks are found by instance name, and the table fails without
them.

Usage: clock_gate_table.py SLOW.tsv FAST.tsv REFERENCE_SLOW.tsv REFERENCE_FAST.tsv
"""

import csv
import fnmatch
import sys

COLUMNS = ["kind", "instance", "sinks", "enable_slack_ps", "macro", "clock_arrival_ps"]
LINK_BANK_PATTERN = "u_link_banks.u_link_bank*"
LINK_BANKS = 8


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0].keys()) != COLUMNS:
        sys.exit(f"{path}: no gate list")
    return rows


def macro_arrivals(rows):
    """Each macro's clock arrival less the mean arrival at the registers"""
    registers = [float(row["clock_arrival_ps"]) for row in rows if row["kind"] == "registers"]
    if len(registers) != 1:
        sys.exit("no mean register clock arrival")
    arrivals = {row["macro"]: float(row["clock_arrival_ps"]) - registers[0] for row in rows if row["macro"] != "-"}
    if not arrivals:
        sys.exit("no macro clock arrivals")
    return arrivals


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    slow, fast, reference_slow, reference_fast = (read(path) for path in sys.argv[1:])
    fast_by_name = {row["instance"]: row for row in fast}
    reference = {"slow": macro_arrivals(reference_slow), "fast": macro_arrivals(reference_fast)}
    fast_arrivals = macro_arrivals(fast)
    slow_arrivals = macro_arrivals(slow)

    # Register gates
    registers = sorted((row for row in slow if row["kind"] == "register"), key=lambda row: row["instance"])
    for label, rows in (("this layout", slow), ("reference", reference_slow)):
        mean = [row["clock_arrival_ps"] for row in rows if row["kind"] == "registers"][0]
        print(f"mean clock arrival at the registers, SS, {label}: {mean} ps")
    print(f"{len(registers)} register clock gates")
    print(f"{'gate':56s} {'sinks':>6s} {'SS enable slack ps':>19s}")
    for row in registers:
        print(f"{row['instance']:56s} {int(row['sinks']):6d} {row['enable_slack_ps']:>19s}")
    print()

    # Macro gates against the reference's ungated arrival
    macros = sorted((row for row in slow if row["kind"] == "macro"), key=lambda row: row["macro"])
    print(f"{len(macros)} SRAM clock gates; clock arrival at the macro pin less the mean arrival at the registers, ps")
    print(f"{'macro':40s} {'SS slack':>9s} {'SS':>7s} {'ref SS':>7s} {'diff':>6s} {'FF':>7s} {'ref FF':>7s} {'diff':>6s}")
    worst = 0.0
    for row in macros:
        name = row["macro"]
        if name not in reference["slow"] or name not in reference["fast"] or row["instance"] not in fast_by_name:
            sys.exit(f"{name}: missing from the reference or the fast list")
        slow_arrival = slow_arrivals[name]
        fast_arrival = fast_arrivals[name]
        slow_diff = slow_arrival - reference["slow"][name]
        fast_diff = fast_arrival - reference["fast"][name]
        worst = max(worst, abs(slow_diff), abs(fast_diff))
        print(f"{name:40s} {row['enable_slack_ps']:>9s} {slow_arrival:7.1f} {reference['slow'][name]:7.1f} "
              f"{slow_diff:+6.1f} {fast_arrival:7.1f} {reference['fast'][name]:7.1f} {fast_diff:+6.1f}")
    banks = [row["macro"] for row in macros if fnmatch.fnmatchcase(row["macro"], LINK_BANK_PATTERN)]
    links = [slow_arrivals[name] for name in banks]
    links_fast = [fast_arrivals[name] for name in banks]
    print()
    print(f"largest difference from the reference {worst:.1f} ps")
    if len(banks) != LINK_BANKS:
        print(f"{len(banks)} link bank clock gates found by instance name {LINK_BANK_PATTERN}, not {LINK_BANKS}")
        sys.exit(1)
    print(f"link bank spread SS {max(links) - min(links):.1f} ps, FF {max(links_fast) - min(links_fast):.1f} ps")
    untimed = [row["instance"] for row in slow if row["kind"] in ("register", "macro") and row["enable_slack_ps"] == "untimed"]
    if untimed:
        print(f"untimed enables: {' '.join(untimed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
