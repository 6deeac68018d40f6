#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py : top GDS with the engines' own layout
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import tempfile

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Put a hardened block's GDS into the top's GDS")
    parser.add_argument("--top", required=True, help="the top's GDS, with the block's cell empty")
    parser.add_argument("--block", required=True, help="the block's GDS")
    parser.add_argument("--cell", required=True, help="the block's cell name in both")
    parser.add_argument("--library", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    if not layout.has_cell(args.cell):
        sys.exit(f"gds_merge: {args.top} has no cell {args.cell}")
    if not layout.cell(args.cell).is_empty():
        sys.exit(f"gds_merge: the cell {args.cell} of {args.top} is not empty")

    # Cells of the kit keep their names; the block's own cells (vias, its
    # SRAM stand-ins) are prefixed so that none meets a cell of the top.
    kit = set()
    for path in args.library:
        library = db.Layout()
        library.read(path)
        kit.update(cell.name for cell in library.each_cell())

    block = db.Layout()
    block.read(args.block)
    if not block.has_cell(args.cell):
        sys.exit(f"gds_merge: {args.block} has no cell {args.cell}")
    if block.dbu != layout.dbu:
        sys.exit(f"gds_merge: database units differ ({block.dbu} and {layout.dbu})")
    renamed = 0
    for cell in block.each_cell():
        if cell.name in kit or cell.name == args.cell or cell.name.startswith("fakeram_"):
            continue
        cell.name = f"{args.cell}_{cell.name}"
        renamed += 1

    # The kit's cells and the block's cell are replaced by the block's
    # copies, which are the same layouts; every other cell is new.
    with tempfile.TemporaryDirectory() as folder:
        staged = os.path.join(folder, "block.gds")
        block.write(staged)
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(staged, options)

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"gds_merge: {len(tops)} top cells after the merge: {' '.join(tops[:10])}")
    placed = sum(1 for _ in layout.top_cell().each_inst() if _.cell.name == args.cell)
    if layout.cell(args.cell).is_empty():
        sys.exit(f"gds_merge: the cell {args.cell} is still empty")
    layout.write(args.out)
    print(f"gds: {args.out}, top cell {tops[0]}, {placed} instances of {args.cell} "
          f"from {args.block}, {renamed} of its cells renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
