#!/usr/bin/env python3
# Restricted cell list check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_list import NAME, PHYSICAL, banned_rule, is_slvt  # noqa: E402

SLVT_CAP_PCT = 28.0
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
DECLARATION = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
               "tri", "parameter", "localparam", "defparam", "specify", "timescale"}
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENT})\s*(?:#\s*\(.*?\)\s*)?({IDENT}(?:\s*\[\d+\])?)\s*\((.*)\)$", re.S)


class NetlistError(Exception):
    pass


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def parse(path):
    """Return {module: Counter(instance type)} for a structural netlist."""
    text = strip(Path(path).read_text())
    modules = {}
    found = list(re.finditer(rf"\bmodule\s+({IDENT})(.*?)\bendmodule\b", text, re.S))
    if not found:
        raise NetlistError("no module found")
    for module in found:
        name = module.group(1).lstrip("\\")
        body = module.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise NetlistError(f"module {name}: no port list end")
        cells = Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATION:
                continue
            match = INSTANCE.match(statement)
            if match is None:
                raise NetlistError(f"module {name}: cannot parse '{statement[:80]}'")
            cells[match.group(1).lstrip("\\")] += 1
        modules[name] = cells
    return modules


def flatten(modules, top):
    """Count leaf instances below top, one count per use of each module."""
    total = Counter()
    stack = [(top, 1)]
    depth = 0
    while stack:
        depth += 1
        if depth > 1000000:
            raise NetlistError("module hierarchy does not end")
        module, multiplier = stack.pop()
        for cell, count in modules[module].items():
            if cell in modules:
                stack.append((cell, multiplier * count))
            else:
                total[cell] += multiplier * count
    return total


def main():
    parser = argparse.ArgumentParser(description="Check a netlist against the restricted cell list")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that no other module uses)")
    args = parser.parse_args()

    print(f"check_cells: reading {args.netlist}")
    try:
        modules = parse(args.netlist)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"check_cells: FAIL cannot parse the netlist: {error}")
        return 1

    # Find the top
    used = {cell for cells in modules.values() for cell in cells if cell in modules}
    tops = [args.top] if args.top else sorted(set(modules) - used)
    if len(tops) != 1 or tops[0] not in modules:
        print(f"check_cells: FAIL cannot decide the top module among {tops}")
        return 1
    cells = flatten(modules, tops[0])
    print(f"check_cells: top {tops[0]}, {len(modules)} modules")

    # Classify instances
    logic = Counter()
    physical = macros = 0
    banned = Counter()
    unknown = Counter()
    for cell, count in cells.items():
        if MACRO.match(cell):
            macros += count
        elif NAME.match(cell):
            if PHYSICAL.match(cell):
                physical += count
                continue
            logic[cell] = count
            rule = banned_rule(cell)
            if rule is not None:
                banned[(rule, cell)] = count
        else:
            unknown[cell] = count
    instances = sum(logic.values())
    slvt = sum(count for cell, count in logic.items() if is_slvt(cell))

    # Report
    failed = False
    print(f"check_cells: {instances} standard cell instances, {macros} macros, "
          f"{physical} tap, filler and decap cells")
    if instances == 0:
        print("check_cells: FAIL no standard cell instance found")
        return 1
    for cell, count in sorted(unknown.items()):
        print(f"check_cells: FAIL unknown cell type {cell} ({count} instances)")
        failed = True
    for (rule, cell), count in sorted(banned.items()):
        print(f"check_cells: FAIL banned cell {cell} ({rule}): {count} instances")
        failed = True
    share = 100.0 * slvt / instances
    print(f"check_cells: banned instances {sum(banned.values())}")
    print(f"check_cells: SLVT instances {slvt} of {instances}, {share:.1f}% (cap {SLVT_CAP_PCT:.0f}%)")
    if share > SLVT_CAP_PCT:
        print("check_cells: FAIL SLVT share over the cap")
        failed = True
    print("check_cells: FAIL" if failed else "check_cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
