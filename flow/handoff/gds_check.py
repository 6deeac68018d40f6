#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_check.py : hand-off GDS against the abstracts and the merge
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"gds: {path} has no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def check_layout(path, cell, lef, allow_empty, failures):
    layout = db.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        failures.append(f"{path}: top cells {' '.join(tops[:5]) or 'none'}, not {cell}")
        return layout
    width, height = lef_size(lef, cell)
    box = layout.top_cell().dbbox()
    if box.empty() or box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        failures.append(f"{path}: {cell} spans {box}, outside its LEF outline of {width} x {height} um")
    empty = [one.name for one in layout.each_cell() if one.is_empty() and not re.fullmatch(allow_empty, one.name)]
    if empty:
        failures.append(f"{path}: {len(empty)} cells without layout: {' '.join(empty[:5])}")
    print(f"gds: {path}, top cell {cell}, {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um "
          f"in a LEF outline of {width} x {height} um")
    return layout


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off GDS of both levels")
    parser.add_argument("--engine", required=True, help="the engine's GDS")
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--top", required=True, help="the top's GDS with the engines merged")
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--merged", required=True, help="the top merged again from the engine's hand-off GDS")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may have no layout (a pattern)")
    args = parser.parse_args()

    failures = []
    check_layout(args.engine, "tnr_engine", args.engine_lef, args.allow_empty, failures)
    top = check_layout(args.top, "tnr_top", args.top_lef, args.allow_empty, failures)

    if top.has_cell("tnr_engine"):
        placed = sum(1 for inst in top.top_cell().each_inst() if inst.cell.name == "tnr_engine")
        if placed != 8 or top.cell("tnr_engine").is_empty():
            failures.append(f"{args.top}: {placed} instances of tnr_engine, or the engine cell is empty")
        print(f"gds: {args.top} places tnr_engine {placed} times")
    else:
        failures.append(f"{args.top}: no cell tnr_engine")

    # The merge of the engine's hand-off GDS into the top must give the
    # delivered top again, whatever the time stamps of the two files
    merged = db.Layout()
    merged.read(args.merged)
    if db.LayoutDiff().compare(merged, top, 0):
        print(f"gds: {args.merged} and {args.top} hold the same layout")
    else:
        failures.append(f"{args.merged}, merged from {args.engine}, differs from {args.top}")

    for failure in failures:
        print(f"gds: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
