#!/usr/bin/env python3
# GDS read-back in KLayout

import argparse
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"read_gds: FAIL no klayout module in {sys.executable}: {error}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Read a GDS back and report its top cell")
    parser.add_argument("gds")
    parser.add_argument("--top", default="conn_sched", help="expected top cell")
    args = parser.parse_args()

    print(f"read_gds: reading {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"read_gds: FAIL cannot read {args.gds}: {error}")
        return 1

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        print(f"read_gds: FAIL top cells {[cell.name for cell in tops]}, expected {args.top}")
        return 1
    top = tops[0]
    box = top.dbbox()
    used = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    print(f"read_gds: top cell {top.name}, bbox ({box.left:.3f}, {box.bottom:.3f}) to "
          f"({box.right:.3f}, {box.top:.3f}) um, {box.width():.3f} x {box.height():.3f} um")
    print(f"read_gds: {layout.cells()} cells, {len(used)} layers with shapes, "
          f"database unit {layout.dbu * 1000:g} nm")
    if box.empty() or not used:
        print("read_gds: FAIL the top cell is empty")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
