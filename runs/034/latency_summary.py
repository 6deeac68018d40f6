#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency_summary.py : run 034, cycle counts of the current tiles of a run
# ----------------------------------------------------------------------------
# Reads the log of a top workload run with latency_probe.sv and prints, over
# the current tiles of block rows 2 and 3, the range of each step from the
# request to the period start of the tile's block.

import collections
import re
import sys

ENGINES = 8
FIRST_TILE = 240
LAST_TILE = 477

FIGURE = re.compile(r"^FIGURE block_cycles (\d+\.\d\d)$")
LONGEST = re.compile(r"longest read, AR to last beat: (\d+) clk_core cycles")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: latency_summary.py LOG")
    events = collections.defaultdict(lambda: collections.defaultdict(list))
    figure = None
    longest = None
    for line in open(sys.argv[1]):
        words = line.split()
        if words and words[0] == "PROBE":
            kind, where = words[1], int(words[2])
            events[where][kind].append([int(word) for word in words[3:]])
            continue
        match = FIGURE.match(line)
        if match:
            figure = match.group(1)
        match = LONGEST.search(line)
        if match:
            longest = int(match.group(1))
    if figure is None or longest is None:
        sys.exit("latency_summary.py: the log has no figure or no read latency")

    # ========================================================================
    # Steps of each current tile
    # ========================================================================

    steps = collections.defaultdict(list)
    for engine in range(ENGINES):
        found = events[engine]
        requests = found["request"]
        if not (len(requests) == len(found["ar"]) == len(found["rlast"]) == len(found["tile"])):
            sys.exit(f"latency_summary.py: engine {engine} has unmatched requests and tiles")
        periods = {index: cycle for index, cycle in found["period"]}
        frees = [cycle for cycle, in found["free"]]
        current = [n for n, (kind, _) in enumerate(requests) if kind == 0]
        for block, n in enumerate(current):
            if not FIRST_TILE <= block <= LAST_TILE:
                continue
            request = requests[n][1]
            start = periods[block - 5]
            steps["free after period b"].append(frees[block - 6] - start)
            steps["request after period b"].append(request - start)
            steps["request to AR"].append(found["ar"][n][0] - request)
            steps["AR to last R beat"].append(found["rlast"][n][0] - found["ar"][n][0])
            steps["last R beat to last word"].append(found["tile"][n][0] - found["rlast"][n][0])
            steps["last word to period start"].append(periods[block] - found["tile"][n][0])

    print(f"block_cycles {figure}, longest read {longest}")
    for name, values in steps.items():
        print(f"  {name:28s} {min(values):4d} to {max(values):4d}")


if __name__ == "__main__":
    main()
