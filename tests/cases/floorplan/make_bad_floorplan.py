#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_floorplan.py : placed engine with one fault of each kind
# ----------------------------------------------------------------------------

import re
import sys


def main(placed_def, chains, out_def, out_chains):
    with open(placed_def) as handle:
        text = handle.read()

    # pair 0's even macro turned to face the die edge
    text, count = re.subn(r"(- u_line_store\.g_pair\\\[0\\\]\.u_even\.u_macro fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \)) FN",
                          r"\1 N", text)
    assert count == 1, "pair 0 even macro not found"

    # a window pin moved to the north edge
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    top = int(die.group(4))
    text, count = re.subn(r"(- win_data\[0\] \+ NET[^;]*?\+ PLACED \( (-?\d+) )(-?\d+)( \) )N",
                          lambda match: f"{match.group(1)}{top}{match.group(4)}S", text, count=1, flags=re.S)
    assert count == 1, "win_data[0] not found"

    # a tap cell dropped into the halo of pair 3's odd macro
    macro = re.search(r"- u_line_store\.g_pair\\\[3\\\]\.u_odd\.u_macro fakeram_256x128 \+ \w+ \( (-?\d+) (-?\d+) \)", text)
    text, count = re.subn(r"(- \S+ TAPCELL_ASAP7_75t_R \+ SOURCE DIST \+ \w+ \( )(-?\d+) (-?\d+)( \))",
                          lambda match: f"{match.group(1)}{int(macro.group(1)) - 540} {int(macro.group(2)) + 5400}{match.group(4)}",
                          text, count=1)
    assert count == 1, "no tap cell found"

    with open(out_def, "w") as handle:
        handle.write(text)

    # chain 15 takes a clk_core flop
    with open(chains) as handle:
        lines = handle.read().splitlines()
    core = lines[0].split()
    ring = lines[15].split()
    core[4], ring[4] = ring[4], core[4]
    lines[0], lines[15] = " ".join(core), " ".join(ring)
    with open(out_chains, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:5])
