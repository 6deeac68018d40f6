#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coupling_summary.py : clock arrivals with and without coupling bounds
# ----------------------------------------------------------------------------

import argparse
import sys

CLOCKS = ("clk_core", "clk_ring")
ENGINES = [f"u_engine_{index}" for index in range(8)]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    if figures.get("complete") != "1":
        raise ValueError(f"{path}: figures incomplete, the session stopped")
    return figures


def main():
    parser = argparse.ArgumentParser(description="flat clock arrivals at SS, nominal and with the top's couplings bounded")
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--coupled", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        nominal = read_figures(args.nominal)
        coupled = read_figures(args.coupled)
        factors = coupled["top_coupling"].split()
        if nominal["top_coupling"] != "1 1" or len(factors) != 2:
            raise ValueError(f"coupling factors {nominal['top_coupling']!r} and {coupled['top_coupling']!r}")
        lines = [f"clock arrivals of tnr_top, flat at SS, the top's couplings at {factors[0]} early and {factors[1]} late",
                 f"read: {args.nominal}", f"read: {args.coupled}", ""]

        # Engine clock pins
        lines.append("engine clock pins, ps from the top's clock pin")
        header = ("clock", "engine", "late", "coupled", "change", "early", "coupled", "change")
        lines.append("  ".join(f"{word:>10}" for word in header))
        changes = {}
        for clock in CLOCKS:
            for engine in ENGINES:
                values = []
                for kind in ("late", "early"):
                    key = f"{clock}_{engine}_pin_{kind}_ps"
                    base, bound = float(nominal[key]), float(coupled[key])
                    values += [base, bound, bound - base]
                    changes.setdefault((clock, kind), []).append(bound - base)
                lines.append("  ".join([f"{clock:>10}", f"{engine:>10}"] + [f"{value:>10.1f}" for value in values]))
        lines.append("")

        # Registers
        lines.append("register clock pins, ps from the top's clock pin")
        header = ("clock", "latest", "coupled", "earliest", "coupled", "range", "coupled")
        lines.append("  ".join(f"{word:>10}" for word in header))
        for clock in CLOCKS:
            row = []
            for figures in (nominal, coupled):
                row.append(float(figures[f"{clock}_latency_max_ps"]))
            for figures in (nominal, coupled):
                row.append(float(figures[f"{clock}_latency_min_ps"]))
            row.append(row[0] - row[2])
            row.append(row[1] - row[3])
            lines.append("  ".join([f"{clock:>10}"] + [f"{value:>10.1f}" for value in row]))
        lines.append("")
        for (clock, kind), values in sorted(changes.items()):
            lines.append(f"{clock} engine pins, {kind}: {min(values):+.1f} to {max(values):+.1f} ps")
        lines.append("Range is the latest late arrival less the earliest early one.")
    except (OSError, KeyError, ValueError) as error:
        sys.stdout.write(f"coupling summary: {error}\n")
        return 1

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
