#!/usr/bin/env python3
# Restricted ASAP7 cell list

import gzip
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
COPY = ROOT / "build" / "platform" / "asap7"

# Physical cells carry no drive strength, so the drive rule skips them.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SRAM|SL|L|R)$")

RULES = [
    ("below x1 drive", lambda base, vt: re.search(r"xp\d+$", base) is not None),
    ("SLVT flop, latch or clock gate",
     lambda base, vt: vt == "SL" and re.match(r"(DFF|DFH|SDF|DHL|DLL|ICG)", base) is not None),
    ("adder or majority", lambda base, vt: re.match(r"(FA|HA|MAJ)", base) is not None),
]


def banned_rule(cell):
    """Return the first rule that bans a standard cell, or None."""
    match = NAME.match(cell)
    if match is None:
        return None
    base = match.group("base")
    if PHYSICAL.match(base):
        return None
    for rule, test in RULES:
        if test(base, match.group("vt")):
            return rule
    return None


def is_slvt(cell):
    match = NAME.match(cell)
    return match is not None and match.group("vt") == "SL"


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    token = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{}]', re.S)
    for found in token.finditer(text, start):
        if found.group() == "{":
            depth += 1
        elif found.group() == "}":
            depth -= 1
            if depth == 0:
                return found.end()
    raise ValueError(f"unbalanced group at offset {start}")


def filter_liberty(text, removed):
    header = re.compile(r'^[ \t]*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
    pieces = []
    position = 0
    for found in header.finditer(text):
        if found.start() < position:
            continue
        rule = banned_rule(found.group(1))
        if rule is None:
            continue
        end = group_end(text, found.end() - 1)
        if end < len(text) and text[end] == "\n":
            end += 1
        pieces.append(text[position:found.start()])
        position = end
        removed.setdefault(rule, []).append(found.group(1))
    pieces.append(text[position:])
    return "".join(pieces)


def filter_lef(text, removed):
    macro = re.compile(r"^MACRO[ \t]+(\S+)[ \t]*\n.*?^END[ \t]+\1[ \t]*\n\n?", re.M | re.S)

    def drop(found):
        rule = banned_rule(found.group(1))
        if rule is None:
            return found.group(0)
        removed.setdefault(rule, []).append(found.group(1))
        return ""

    return macro.sub(drop, text)


def read_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("utf-8")


def write_if_changed(path, text):
    data = text.encode("utf-8")
    if path.suffix == ".gz":
        # Fix the gzip header time so that reruns write the same bytes.
        data = gzip.compress(data, compresslevel=6, mtime=0)
    if path.exists() and path.read_bytes() == data:
        return False
    path.write_bytes(data)
    return True


def main():
    if not KIT.is_dir():
        sys.exit(f"cell_list: kit platform not found at {KIT}")
    print(f"cell_list: copying {KIT} to {COPY}")

    # Copy the kit platform
    COPY.mkdir(parents=True, exist_ok=True)
    for source in sorted(KIT.rglob("*")):
        target = COPY / source.relative_to(KIT)
        if source.is_dir():
            target.mkdir(parents=True, exist_ok=True)
            continue
        filtered = source.name.startswith("asap7sc7p5t_") and (
            ".lib" in source.name or source.suffix == ".lef")
        if filtered:
            continue
        if (not target.exists() or target.stat().st_size != source.stat().st_size
                or target.stat().st_mtime != source.stat().st_mtime):
            shutil.copy2(source, target)

    # Filter Liberty and cell LEF
    totals = {rule: set() for rule, _ in RULES}
    instances = {rule: 0 for rule, _ in RULES}
    views = sorted(KIT.glob("lib/*/asap7sc7p5t_*.lib*")) + sorted(KIT.glob("lef/asap7sc7p5t_*.lef"))
    for source in views:
        removed = {}
        text = read_text(source)
        if source.suffix == ".lef":
            text = filter_lef(text, removed)
        else:
            text = filter_liberty(text, removed)
        target = COPY / source.relative_to(KIT)
        changed = write_if_changed(target, text)
        counts = ", ".join(f"{len(removed.get(rule, []))} {rule}" for rule, _ in RULES)
        state = "written" if changed else "unchanged"
        print(f"cell_list: {source.relative_to(KIT)}: removed {counts} ({state})")
        for rule, cells in removed.items():
            totals[rule].update(cells)
            instances[rule] += len(cells)

    # Report per rule
    print("cell_list: removed cell masters per rule (distinct names, cell views):")
    for rule, _ in RULES:
        print(f"cell_list:   {rule:32s} {len(totals[rule]):4d} {instances[rule]:6d}")
    print(f"cell_list:   {'total':32s} {sum(len(v) for v in totals.values()):4d} "
          f"{sum(instances.values()):6d}")
    if not any(totals.values()):
        sys.exit("cell_list: no cell removed, the rules matched nothing")
    print(f"cell_list: restricted platform at {COPY}")


if __name__ == "__main__":
    main()
