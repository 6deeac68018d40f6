#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : threshold-voltage mix of a netlist or DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*|tnr_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    counts = Counter()
    for master in masters(args.netlist):
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match:
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[FLAVOURS.get(match.group(1), match.group(1))] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no standard cells found in {args.netlist}")
        return 1
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:<5} {counts[flavour]:>8} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"SLVT {share:.1f}% of {total} cells against {args.max_slvt_pct:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
