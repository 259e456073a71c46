#!/usr/bin/env python3
"""Merge two hierarchical netlists: changed modules from the new one, all others from the old one."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="synthesized netlist of release 1.1")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--patch", required=True, nargs="+", help="RTL patches, whose files name the changed modules")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def modules(path):
    text = open(path).read()
    result = {}
    order = []
    for match in re.finditer(r"^module (\S+)\s*\(.*?^endmodule\n", text, re.S | re.M):
        result[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return result, order


# Read the modules that the patches touch
changed = set()
for patch in args.patch:
    for name in re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", open(patch).read(), re.M):
        changed.add(name)
print(f"r12_merge: modules changed by the patches: {' '.join(sorted(changed))}")

old, _ = modules(args.old)
new, order = modules(args.new)
if set(old) != set(new):
    raise SystemExit(f"r12_merge: the module sets differ: {sorted(set(old) ^ set(new))[:5]}")

# Take each module from the netlist that matches its RTL
taken = {"old": 0, "new": 0}
with open(args.output, "w") as out:
    out.write("// Merged netlist of the patched RTL: changed modules from its synthesis, others from release 1.1\n")
    for name in order:
        base = name.lstrip("\\").split("$")[0]
        source = "new" if base in changed else "old"
        taken[source] += 1
        out.write((new if source == "new" else old)[name])
print(f"r12_merge: {taken['new']} modules from the new synthesis, {taken['old']} from release 1.1, written to {args.output}")
