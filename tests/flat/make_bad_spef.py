#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_spef.py : engine parasitics with a resistive clk_core tree
# ----------------------------------------------------------------------------

import re
import sys

# Twenty times the wire resistance on every net of the engine's clk_core
# tree pushes insertion delay and skew past their limits.
FACTOR = 20.0
CLOCK_NET = re.compile(r"^clknet_.*clk_core$|^clk_core$")


def main(spef, out_spef):
    names = {}
    in_map = False
    scaled = 0
    current = None
    section = None
    with open(spef) as source, open(out_spef, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
            if line.startswith("*D_NET"):
                net = line.split()[1]
                current = CLOCK_NET.match(names.get(net, net).replace("\\", "")) is not None
                scaled += current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif current and section == "res":
                words = line.split()
                if len(words) == 4:
                    line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * FACTOR:g}\n"
            out.write(line)
    if scaled == 0:
        sys.exit(f"make_bad_spef: no clk_core tree net in {spef}")
    print(f"make_bad_spef: {scaled} clk_core nets at {FACTOR:g} times their resistance in {out_spef}")


if __name__ == "__main__":
    main(*sys.argv[1:])
