#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_floorplans.py : wide channel, wrong utilization and broken chain
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SHIFT_UM = 6.0
EXTRA_HEIGHT = 0.10


def units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit("make_bad_floorplans: no UNITS line")
    return int(match.group(1))


def top(args):
    """Column 2 of the top six micrometres east, so that the channel west of
    it is wider than the limit."""
    with open(args.def_file) as handle:
        text = handle.read()
    shift = round(SHIFT_UM * units(text))
    moved = 0

    def move(match):
        nonlocal moved
        moved += 1
        return f"{match.group(1)}( {int(match.group(2)) + shift} {match.group(3)} )"

    text = re.sub(r"^(\s*- u_engine_[45] tnr_engine \+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \)", move, text,
                  flags=re.M)
    if moved != 2:
        sys.exit(f"make_bad_floorplans: {moved} of u_engine_4 and u_engine_5 found")
    with open(args.out_def, "w") as handle:
        handle.write(text)
    print(f"make_bad_floorplans: u_engine_4 and u_engine_5 {SHIFT_UM} um east in {args.out_def}")


def swap_scan_inputs(text, chains_file):
    """The scan inputs of the hundredth flops of chains 1 and 2 trade nets,
    so that both chains break there."""
    with open(chains_file) as handle:
        chains = {int(words[1]): words[4:] for words in (line.split() for line in handle)
                  if words and words[0] == "chain"}
    if 1 not in chains or 2 not in chains or min(len(chains[1]), len(chains[2])) < 100:
        sys.exit(f"make_bad_floorplans: chains 1 and 2 of 100 flops not found in {chains_file}")
    first, second = chains[1][99], chains[2][99]
    pins = [f"( {first} SI )", f"( {second} SI )"]
    for pin in pins:
        if text.count(pin) != 1:
            sys.exit(f"make_bad_floorplans: {pin} found {text.count(pin)} times")
    text = text.replace(pins[0], "\0").replace(pins[1], pins[0]).replace("\0", pins[1])
    print(f"make_bad_floorplans: scan inputs of {first} and {second} swapped")
    return text


def engine(args):
    """An engine die ten percent taller than placed, two chains broken, and a
    setup that asks for 60% utilization."""
    with open(args.def_file) as handle:
        text = handle.read()
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        sys.exit("make_bad_floorplans: no DIEAREA line")
    x1, y1, x2, y2 = (int(value) for value in match.groups())
    taller = y2 + round((y2 - y1) * EXTRA_HEIGHT)
    text = text[:match.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2} {taller} ) ;" + text[match.end():]
    text = swap_scan_inputs(text, args.chains)
    with open(args.out_def, "w") as handle:
        handle.write(text)

    with open(args.setup) as handle:
        setup = handle.read()
    setup, count = re.subn(r"^(\s*set\s+utilization\s+)\S+", r"\g<1>0.60", setup, flags=re.M)
    if count != 1:
        sys.exit(f"make_bad_floorplans: {count} utilization settings in {args.setup}")
    with open(args.out_setup, "w") as handle:
        handle.write(setup)
    print(f"make_bad_floorplans: engine die {EXTRA_HEIGHT:.0%} taller in {args.out_def}, "
          f"utilization 0.60 in {args.out_setup}")


def main():
    parser = argparse.ArgumentParser(description="floorplans that break the channel and utilization targets")
    levels = parser.add_subparsers(dest="level", required=True)
    top_parser = levels.add_parser("top")
    top_parser.add_argument("def_file")
    top_parser.add_argument("out_def")
    engine_parser = levels.add_parser("engine")
    engine_parser.add_argument("def_file")
    engine_parser.add_argument("chains")
    engine_parser.add_argument("setup")
    engine_parser.add_argument("out_def")
    engine_parser.add_argument("out_setup")
    args = parser.parse_args()
    top(args) if args.level == "top" else engine(args)


if __name__ == "__main__":
    main()
