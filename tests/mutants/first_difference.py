#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# first_difference.py : first output pair that differs in miter waves
# ----------------------------------------------------------------------------

import re
import sys

def read_waves(path):
    """Values by name at every time step of a VCD file, scope miter only."""
    names = {}
    steps = []
    values = {}
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == ["miter"]:
                names.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                if steps:
                    steps[-1] = (steps[-1][0], dict(values))
                steps.append((int(words[0][1:]), None))
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
    if steps:
        steps[-1] = (steps[-1][0], dict(values))
    return steps


def main(path, golden_prefix, candidate_prefix, clock):
    steps = read_waves(path)
    if not steps:
        sys.exit(f"first_difference: no time steps in {path}")
    outputs = sorted(name[len(golden_prefix):] for name in steps[0][1] if name.startswith(golden_prefix))
    if not outputs:
        sys.exit(f"first_difference: no output pairs in {path}")

    edges = 0
    previous = "0"
    for step, (time, values) in enumerate(steps):
        level = values.get(clock, "x")
        if previous == "0" and level == "1":
            edges += 1
        previous = level
        for output in outputs:
            golden = values.get(golden_prefix + output)
            candidate = values.get(candidate_prefix + output)
            if golden is None or candidate is None:
                sys.exit(f"first_difference: {output} lacks a value at time {time}")
            width = max(len(golden), len(candidate))
            golden, candidate = golden.zfill(width), candidate.zfill(width)
            for index in range(width - 1, -1, -1):
                if golden[index] != candidate[index]:
                    bit = width - 1 - index
                    name = f"{output}[{bit}]" if width > 1 else output
                    print(f"{name} in step {step}, after {edges} rising edges of {clock} "
                          f"(clean {golden[index]}, mutant {candidate[index]})")
                    return
    sys.exit(f"first_difference: no output differs in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: first_difference.py WAVES.vcd GOLDEN_PREFIX CANDIDATE_PREFIX CLOCK")
    main(*sys.argv[1:])
