#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_summary.py : flat timing figures against the targets
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time

# ============================================================================
# Targets (Tawny-TNR requirements, Targets; specification, section 8.3)
# ============================================================================

SKEW_PS = 100.0
INSERTION_PS = 595.0
SETUP_CORNERS = ("SS",)
HOLD_CORNERS = ("SS", "FF")
CLOCKS = ("clk_core", "clk_ring")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description="flat timing figures of every mode and corner against the targets")
    parser.add_argument("--folder", required=True, help="folder of MODE_CORNER.figures files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", default=[], help="the files read, for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["flat timing of tnr_top with its eight engines", ""]
    for path in args.inputs:
        if os.path.exists(path):
            stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))
            lines.append(f"read: {path} ({os.path.getsize(path)} bytes, written {stamp} UTC)")
        else:
            lines.append(f"read: {path}")
    failed = []

    def judge(passed, text):
        lines.append(f"  {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            failed.append(text)

    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.folder, f"{mode}_{corner}.figures")
            name = f"{mode} {corner}"
            if not os.path.exists(path):
                judge(False, f"{name}: no figures, the session did not run or stopped ({path})")
                continue
            figures = read_figures(path)
            if figures.get("complete") != "1":
                judge(False, f"{name}: figures incomplete, the session stopped ({path})")
                continue
            try:
                setup = float(figures["setup_wns_ps"])
                hold = float(figures["hold_wns_ps"])
                row = [mode, corner, setup, float(figures["setup_tns_ps"]), hold, float(figures["hold_tns_ps"])]
                for clock in CLOCKS:
                    insertion = max(float(figures[f"{clock}_latency_max_ps"]),
                                    float(figures.get(f"{clock}_macro_latency_max_ps", "0")))
                    row += [float(figures[f"{clock}_skew_late_ps"]), insertion]
                row.append(float(figures["axi_latency_max_ps"]))
            except (KeyError, ValueError) as error:
                judge(False, f"{name}: figure {error} missing or unreadable in {path}")
                continue
            rows.append(row)

            lines.append("")
            lines.append(f"{name}")
            judge(figures.get("top_parasitics") == "1", f"{name}: top parasitics read")
            if corner in SETUP_CORNERS:
                judge(setup >= 0.0, f"{name}: setup slack between registers {setup:.1f} ps, "
                                    f"{figures['setup_failing_endpoints']} failing endpoints, worst "
                                    f"{figures['setup_worst_path']}")
            if corner in HOLD_CORNERS:
                judge(hold >= 0.0, f"{name}: hold slack between registers {hold:.1f} ps, "
                                   f"{figures['hold_failing_endpoints']} failing endpoints, worst "
                                   f"{figures['hold_worst_path']}")
            lines.append(f"  note  {name}: with port paths, setup {float(figures['setup_all_wns_ps']):.1f} ps "
                         f"and hold {float(figures['hold_all_wns_ps']):.1f} ps; port budgets are judged "
                         f"at each level, against that level's own clock arrival")
            for index, clock in enumerate(CLOCKS):
                skew, insertion = row[6 + 2 * index], row[7 + 2 * index]
                judge(skew <= SKEW_PS, f"{name}: {clock} skew {skew:.1f} ps over "
                                       f"{figures[f'{clock}_registers']} registers (limit {SKEW_PS:.0f})")
                judge(insertion <= INSERTION_PS, f"{name}: {clock} insertion {insertion:.1f} ps "
                                                 f"(limit {INSERTION_PS:.0f})")
            # AXI port budgets count from the mean register arrival (section
            # 8.3), which the sign-off's port budgets judge, so the latest
            # AXI port register is a figure here
            axi = row[10]
            lines.append(f"  note  {name}: AXI port registers clocked at {axi:.1f} ps at most, "
                         f"{figures['axi_registers']} registers")

    lines.append("")
    lines.append("Figures in ps; insertion is the latest clock pin, SRAMs included, from the top's clock pin.")
    lines.append("")
    lines.append("Setup and hold are those of paths between registers and macros.")
    header = ("mode", "corner", "setup", "setup TNS", "hold", "hold TNS", "core skew", "core ins.",
              "ring skew", "ring ins.", "AXI lat.")
    lines.append("  ".join(f"{word:>10}" for word in header))
    for row in rows:
        lines.append("  ".join(f"{value:>10}" if isinstance(value, str) else f"{value:>10.1f}" for value in row))

    lines.append("")
    lines.append(f"{len(failed)} targets missed or unchecked")
    lines.append("FLAT PASS" if not failed else "FLAT FAIL")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
