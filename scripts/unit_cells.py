#!/usr/bin/env python3
"""Unit cell counts of the hierarchical synthesis netlist"""

import argparse
import re
import sys
from collections import defaultdict

MACROS = ("fakeram", "fakeregfile")
UNITS = ["ingress", "queue_mgr", "release_arb", "dispatch", "port_arb", "retry", "conn_mgr", "cmd_mux",
         "evt_cdc", "csr"]


def parse(path):
    modules = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"\s*module\s+\\?(\S+?)\s*\(", line)
            if header:
                name = header.group(1)
                modules[name] = []
                continue
            if line.startswith("endmodule"):
                name = None
                continue
            instance = re.match(r"\s*\\?(\S+)\s+\\?(\S+)\s*\($", line.rstrip())
            if name and instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
                modules[name].append((instance.group(1), instance.group(2)))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="conn_sched")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    args = parser.parse_args()

    modules = parse(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: top {args.top} not found in {args.netlist}")
    print(f"unit_cells: {len(modules)} modules read from {args.netlist}", file=sys.stderr)

    # Count leaf cells below each module
    memo = {}

    def count(module):
        if module in memo:
            return memo[module]
        cells = 0
        macros = 0
        for master, _ in modules[module]:
            if master in modules:
                sub_cells, sub_macros = count(master)
                cells += sub_cells
                macros += sub_macros
            elif master.startswith(MACROS):
                macros += 1
            else:
                cells += 1
        memo[module] = (cells, macros)
        return memo[module]

    # Sum the units below the top, wrappers counted with the unit that holds them
    per_unit = defaultdict(lambda: [0, 0, 0])
    for master, _ in modules[args.top]:
        if master in modules:
            base = master.split("$")[0]
            unit = base if base in UNITS else "top wrappers"
            cells, macros = count(master)
            per_unit[unit][0] += cells
            per_unit[unit][1] += 1
            per_unit[unit][2] += macros
        elif master.startswith(MACROS):
            per_unit["top wrappers"][2] += 1
        else:
            per_unit["top glue"][0] += 1
    total_cells, total_macros = count(args.top)
    unknown = set(per_unit) - set(UNITS) - {"top wrappers", "top glue"}
    if unknown:
        sys.exit(f"unit_cells: units outside the list: {sorted(unknown)}")

    rows = [(unit, *per_unit[unit]) for unit in UNITS + ["top wrappers", "top glue"] if unit in per_unit]
    if sum(row[1] for row in rows) != total_cells:
        sys.exit("unit_cells: unit sums do not add up to the top's cells")
    if args.rst:
        print("==================  =========  ===========")
        print("unit                instances  cells")
        print("==================  =========  ===========")
        for unit, cells, copies, _ in rows:
            print(f"{unit:<18}  {copies:>9}  {cells:>11,}")
        print(f"{'total':<18}  {'':>9}  {total_cells:>11,}")
        print("==================  =========  ===========")
    else:
        for unit, cells, copies, macros in rows:
            print(f"{unit:<14} x{copies:<3} {cells:>7} cells {macros:>3} macros")
        print(f"total {total_cells} cells, {total_macros} macros")


if __name__ == "__main__":
    main()
