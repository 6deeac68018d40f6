#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# engine_latency.py : the top's clock balance against the engine's trees
# ----------------------------------------------------------------------------

# The top balances its own registers to the engine pins' arrival plus a
# latency for each clock (engine_clock_latency and ring_engine_latency in
# the top's setup), which is meant to put them at or a little after the
# engine's mean register arrival. The engine's abstract gives that mean
# (tnr_engine.clocks, late at SS, with the clock pin driven by nothing).
# An engine rebuilt with another tree needs the latencies set again: run
# 033's engine clocked its ring registers 84.5 ps later than run 031's, and
# the flat ring skew at FF rose to 148.8 ps. Each latency must therefore
# lie between the engine's mean and that mean plus WINDOW ps.

import argparse
import re
import sys

WINDOW = 40.0
SETTINGS = {"clk_core": "engine_clock_latency", "clk_ring": "ring_engine_latency"}


def read_means(path):
    means = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: five fields expected, not '{line.strip()}'")
            means[fields[0]] = float(fields[2])
    return means


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
            if match and match.group(1) in SETTINGS.values():
                values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", required=True, help="the engine abstract's tnr_engine.clocks")
    parser.add_argument("--setup", required=True, help="the top's setup script")
    args = parser.parse_args()
    try:
        means = read_means(args.clocks)
        settings = read_settings(args.setup)
    except (OSError, ValueError) as error:
        print(f"engine latency: FAIL {error}")
        return 1
    failed = 0
    for clock, name in SETTINGS.items():
        if clock not in means:
            print(f"engine latency: FAIL no mean for {clock} in {args.clocks}")
            failed += 1
            continue
        if name not in settings:
            print(f"engine latency: FAIL no '{name}' in {args.setup}")
            failed += 1
            continue
        offset = settings[name] - means[clock]
        verdict = "pass" if 0.0 <= offset <= WINDOW else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"engine latency: {verdict} {clock}: {name} {settings[name]:.1f} ps, engine mean {means[clock]:.1f} ps, "
              f"{offset:+.1f} ps (0 to {WINDOW:.0f})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
