#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_corners.py : corner order of a block's timing views
# ----------------------------------------------------------------------------

# A view written with several corners loaded can carry the slow delays in
# its fast model, which hides hold misses at the level above. Every delay
# arc must therefore be strictly faster at FF than at TT, and at TT than at SS.

import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")


def blocks(text, keyword):
    """Yield (name, body) of every 'keyword (name) { ... }' group."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, start = 1, match.end()
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if close < 0:
                raise ValueError(f"unbalanced braces after {keyword} {match.group(1)}")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), text[start:index - 1]


def table_mean(body, name):
    match = re.search(rf"\b{name}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(([^;]*)\)\s*;", body, re.S)
    if not match:
        return None
    numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", match.group(1))]
    if not numbers:
        raise ValueError(f"{name} has an empty table")
    return sum(numbers) / len(numbers)


def delay_arcs(path):
    with open(path) as handle:
        text = handle.read()
    cells = list(blocks(text, "cell"))
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    arcs = {}
    for pin, body in blocks(cells[0][1], "pin"):
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for _, timing in blocks(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related:
                raise ValueError(f"{path}: pin {pin} has a timing group without related_pin")
            for table in ("cell_rise", "cell_fall"):
                mean = table_mean(timing, table)
                if mean is not None:
                    key = (pin, related.group(1).strip(), kind.group(1) if kind else "combinational", table)
                    arcs[key] = mean
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True)
    args = parser.parse_args()

    views = {}
    for corner in CORNERS:
        try:
            views[corner] = delay_arcs(getattr(args, corner))
        except (OSError, ValueError) as error:
            print(f"view corners: FAIL {args.block} {corner}: {error}")
            return 1
        if not views[corner]:
            print(f"view corners: FAIL {args.block} {corner}: no delay arc in {getattr(args, corner)}")
            return 1

    keys = set(views["slow"])
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            print(f"view corners: FAIL {args.block}: the {corner} view's arcs differ from the slow view's "
                  f"({len(set(views[corner]) ^ keys)} arcs in one only)")
            return 1

    misses = []
    for key in sorted(keys):
        slow, typical, fast = (views[corner][key] for corner in CORNERS)
        if not fast < typical < slow:
            misses.append((key, slow, typical, fast))
    ratio = sorted(views["fast"][key] / views["slow"][key] for key in keys if views["slow"][key] > 0)
    print(f"view corners: {args.block}: {len(keys)} delay arcs, FF/SS ratio of the table means "
          f"{ratio[0]:.2f} to {ratio[-1]:.2f}")
    for (pin, related, kind, table), slow, typical, fast in misses[:10]:
        print(f"view corners: FAIL {args.block} {pin} from {related} ({kind}, {table}): "
              f"SS {slow:.1f}, TT {typical:.1f}, FF {fast:.1f} ps")
    if misses:
        print(f"view corners: FAIL {args.block}: {len(misses)} of {len(keys)} arcs are not slower at SS than TT "
              f"and at TT than FF")
        return 1
    print(f"view corners: pass {args.block}: every arc is slower at SS than TT and at TT than FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
