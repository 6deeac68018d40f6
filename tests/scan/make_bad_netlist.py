#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_netlist.py : engine netlist with one scan flop held in capture
# ----------------------------------------------------------------------------

import re
import sys

# The chain still traces through the flop, so only the shift simulation can
# find it: in shift mode the flop loads its functional input.
FLOP = re.compile(r"^(\s*SDFH\w+\s+(\\\S+|\w+)\s*\()(.*?)\);", re.M | re.S)
ENABLE = re.compile(r"\.SE\([^()]*\)")
VICTIM = 1000


def main(netlist, out_netlist):
    with open(netlist) as handle:
        text = handle.read()

    flops = list(FLOP.finditer(text))
    if len(flops) <= VICTIM:
        sys.exit(f"make_bad_netlist: only {len(flops)} scan flops in {netlist}")
    match = flops[VICTIM]
    pins, count = ENABLE.subn(".SE(1'b0)", match.group(3))
    if count != 1:
        sys.exit(f"make_bad_netlist: {match.group(2)} has {count} SE pins")

    with open(out_netlist, "w") as handle:
        handle.write(text[:match.start(3)] + pins + text[match.end(3):])
    print(f"make_bad_netlist: scan enable of {match.group(2)} tied low in {out_netlist}")


if __name__ == "__main__":
    main(*sys.argv[1:])
