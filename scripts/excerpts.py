#!/usr/bin/env python3
"""Short report excerpts of a routed run for runs/: worst paths, congestion, IR drop.

Reads a sign-off output folder and the flow's logs, and writes three text files. Every file
that it needs must be there and parse; otherwise it stops with an error and writes nothing.
"""

import argparse
import json
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(text):
    sys.exit(f"excerpts: {text}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def paths_of(report):
    """Split an OpenSTA report into path blocks, each with its slack."""
    blocks = []
    for block in re.split(r"\n(?=Startpoint: )", report):
        if not block.lstrip().startswith("Startpoint: "):
            continue
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            fail("a path without a slack line")
        blocks.append((float(match.group(1)), block.strip()))
    return blocks


def timing(signoff, header):
    out = [header, ""]
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                rpt = signoff / "timing" / mode / corner / f"{kind}.rpt"
                blocks = paths_of(read(rpt))
                if not blocks:
                    fail(f"no path in {rpt}")
                slack, block = min(blocks)
                out.append(f"==== {mode} {corner} {kind}: worst path of {len(blocks)} reported, "
                           f"slack {slack * 1000:+.2f} ps")
                out.append(block)
                out.append("")
    return "\n".join(out)


def congestion(logs, header):
    grt = read(logs / "base" / "5_1_grt.log")
    tables = re.findall(r"(Layer\s+Resource\s+Demand.*?\nTotal[^\n]*)", grt, re.S)
    if not tables:
        fail("no overflow table in the global route log")
    route = read(logs / "base" / "5_2_route.log")
    counts = re.findall(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", route)
    if not counts:
        fail("no violation count in the detailed route log")
    antenna = re.findall(r"\[INFO ANT-0002\][^\n]*", route)
    out = [header, "", "==== global route, after repair (last table of 5_1_grt.log)", tables[-1], "",
           "==== detailed route: violations after each iteration (5_2_route.log)",
           " -> ".join(f"{int(c):,}" for c in counts)]
    out += antenna
    return "\n".join(out) + "\n"


def eco_route(log_path, header):
    """Route excerpt of a functional ECO: its own stage lines and the detailed route counts."""
    route = read(log_path)
    lines = [line for line in route.splitlines() if line.startswith(("r12_route:", "worst slack", "tns"))]
    if not any(line.startswith("r12_route:") for line in lines):
        fail(f"no r12_route lines in {log_path}")
    counts = re.findall(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", route)
    if not counts:
        fail(f"no violation count in {log_path}")
    antenna = re.findall(r"\[INFO ANT-0002\][^\n]*", route)
    if not antenna:
        fail(f"no antenna count in {log_path}")
    out = [header, "", f"==== ECO stage lines ({log_path.name})"] + lines
    out += ["", f"==== detailed route: violations after each iteration ({log_path.name})",
            " -> ".join(f"{int(c):,}" for c in counts)]
    out += antenna
    return "\n".join(out) + "\n"


def ir(signoff, header):
    report = json.loads(read(signoff / "report.json"))
    check = report.get("checks", {}).get("ir")
    if not check:
        fail("no ir check in report.json")
    out = [header, "", f"==== ir check: {check['status']}"]
    for item in check.get("items", []):
        out.append(f"{item['status']:5} {item['name']}: {item.get('text', '')}")
    for note in check.get("notes", []):
        out.append(f"note: {note}")
    figures = check.get("figures", {})
    for name in sorted(figures):
        out.append(f"figure {name} = {figures[name]['value']}")
    power = report.get("checks", {}).get("power")
    if not power:
        fail("no power check in report.json")
    out += ["", f"==== power check: {power['status']}"]
    for item in power.get("items", []):
        out.append(f"{item['status']:5} {item['name']}: {item.get('text', '')}")
    for name in sorted(power.get("figures", {})):
        out.append(f"figure {name} = {power['figures'][name]['value']}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("logs", type=pathlib.Path, help="flow logs of the design (holding base/)")
    parser.add_argument("out", type=pathlib.Path, help="folder for the excerpts")
    parser.add_argument("--run", required=True, help="run name and commit, for the headers")
    parser.add_argument("--label", help="how the headers name the sign-off folder (default: its path)")
    parser.add_argument("--eco-route-log", type=pathlib.Path,
                        help="route log of a functional ECO, read in place of base/ for congestion.txt")
    args = parser.parse_args()
    header = (f"Generated by scripts/excerpts.py from run {args.run} "
              f"({args.label or args.signoff} and the flow logs); do not edit")
    texts = {"timing.txt": timing(args.signoff, header),
             "congestion.txt": (eco_route(args.eco_route_log, header) if args.eco_route_log
                                else congestion(args.logs, header)),
             "ir_power.txt": ir(args.signoff, header)}
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.out / name).write_text(text)
        print(f"excerpts: wrote {args.out / name}, {text.count(chr(10))} lines")


if __name__ == "__main__":
    main()
