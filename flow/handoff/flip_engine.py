#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flip_engine.py : top DEF copy with one engine turned
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a top DEF with one engine in another orientation")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--engine", required=True, help="instance name, e.g. u_engine_3")
    parser.add_argument("--orient", required=True, help="new DEF orientation, e.g. N")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pattern = re.compile(r"^(\s*-\s+%s\s+tnr_engine\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)(.*)$"
                         % re.escape(args.engine), re.S)
    changed = 0
    with open(args.def_file) as source, open(args.out, "w") as copy:
        for line in source:
            found = pattern.match(line)
            if found:
                print(f"flip: {args.engine} from {found.group(2)} to {args.orient}")
                line = found.group(1) + args.orient + found.group(3)
                changed += 1
            copy.write(line)
    if changed != 1:
        sys.exit(f"flip: {changed} placements of {args.engine} found, not one")


if __name__ == "__main__":
    main()
