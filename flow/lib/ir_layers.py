#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_layers.py : static drop by layer around one instance
# ----------------------------------------------------------------------------
"""Share of a static drop by layer, from a solver's segment currents.

Each segment's I*I*R, summed by layer (metal) or layer pair (cut) inside a
box and divided by the current that the instance draws, gives the drop that
the layer adds on the instance's way to its supply.
"""

import argparse
import csv
import math
import sys

# Ohms a square at the wire width given, and a cut, as the estimate uses
SHEET = {"M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {("M5", "M6"): 11.8, ("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}
ORDER = ["M9", "M8-M9", "M8", "M7-M8", "M7", "M6-M7", "M6"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--currents", required=True)
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--amps", required=True, type=float, help="current that the instance draws")
    parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                        help="wire width of a layer's segments, such as M7=0.032")
    arguments = parser.parse_args()

    widths = {}
    for item in arguments.width:
        layer, value = item.split("=")
        widths[layer] = float(value)
    x0, y0, x1, y1 = arguments.box

    power = {}
    count = {}
    with open(arguments.currents, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7:
            sys.exit(f"ir_layers: {arguments.currents} has no segment header")
        for row in rows:
            if len(row) != 7:
                sys.exit(f"ir_layers: unparsed line {row}")
            layer0, ax, ay, layer1, bx, by, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            if not (x0 <= ax <= x1 and y0 <= ay <= y1):
                continue
            if layer0 == layer1:
                if layer0 not in SHEET:
                    continue
                if layer0 not in widths:
                    sys.exit(f"ir_layers: no --width for {layer0}")
                ohms = SHEET[layer0] * math.hypot(ax - bx, ay - by) / widths[layer0]
                key = layer0
            else:
                pair = tuple(sorted((layer0, layer1)))
                if pair not in CUT:
                    continue
                ohms = CUT[pair]
                key = f"{pair[0]}-{pair[1]}"
            power[key] = power.get(key, 0.0) + amps * amps * ohms
            count[key] = count.get(key, 0) + 1

    if not power:
        sys.exit("ir_layers: no segment inside the box")
    print(f"{'layer':8} {'segments':>9} {'drop mV':>8}")
    total = 0.0
    for key in ORDER:
        if key in power:
            drop = 1000.0 * power[key] / arguments.amps
            total += drop
            print(f"{key:8} {count[key]:9d} {drop:8.2f}")
    print(f"{'sum':8} {'':9} {total:8.2f}")


if __name__ == "__main__":
    main()
