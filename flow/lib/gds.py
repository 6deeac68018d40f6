#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : GDS of a routed DEF merged with cell layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (a pattern)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole: the technology's own are relative to the
    # folder that the DEF is read from.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = list(args.lef)
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Masters of the placed components; the other cells hold vias
    masters = set()
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := re.match(r"\s*-\s+\S+\s+(\S+)", line)):
                masters.add(match.group(1))

    # Cell layouts by name
    sources = []
    library = {}
    for path in args.gds:
        sources.append(db.Layout())
        sources[-1].read(path)
        for cell in sources[-1].each_cell():
            library.setdefault(cell.name, cell)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    replaced = 0
    emptied = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        name = cell.name
        if name in library:
            cell.clear()
            cell.copy_tree(library[name])
            replaced += 1
        elif allowed and allowed.fullmatch(name):
            cell.clear()
            emptied.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {replaced} cells from their layouts, "
          f"{len(emptied)} left empty ({' '.join(sorted(emptied))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
