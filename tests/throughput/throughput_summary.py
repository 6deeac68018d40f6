#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# throughput_summary.py : top workload cycles a block over memory seeds
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

ENGINES = 8

# ============================================================================
# Log lines
# ============================================================================

TEST_LINE = re.compile(r"^[0-9.]+ us: test (\S+), seed (\d+), clk_core period")
FIGURE = re.compile(r"^FIGURE block_cycles (\d+\.\d\d)$")
BENCH_PASS = re.compile(r"^BENCH PASS$")
BENCH_FAIL = re.compile(r"^BENCH FAIL test=\S+ with (\d+) errors \((\d+) at the AXI port\)$")
BENCH_WATCHDOG = re.compile(r"^BENCH FAIL test=\S+ watchdog$")
ERROR = re.compile(r"^ERROR at [0-9.]+ us: (.*)$")
ENGINE_RATE = re.compile(r"^[0-9.]+ us: engine (\d): (\d+\.\d\d) clk_core cycles per block over output tiles "
                         r"(\d+) to (\d+), (\d+\.\d\d) end to end$")
GAP = re.compile(r"^[0-9.]+ us: engine (\d): (\d+) cycles before output tile (\d+)$")

# The bench holds the figure to its own block period of 124 cycles. That
# error alone is judged here against the bound instead.
PERIOD_ERROR = re.compile(r"^(\d+\.\d\d) cycles per block, above the 124 of the specification$")


def read_run(path):
    """Exit status and run time from the file that the make recipe writes."""
    if not os.path.exists(path):
        return None, None
    words = open(path).read().split()
    if len(words) != 3:
        return None, None
    return int(words[0]), float(words[2]) - float(words[1])


def judge_seed(folder, seed, bound):
    result = {"seed": seed, "figure": None, "worst": None, "end_to_end": None, "gaps": [],
              "verdict": "none", "status": None, "seconds": None, "faults": []}
    faults = result["faults"]
    log_path = os.path.join(folder, f"seed_{seed}.log")
    status, seconds = read_run(os.path.join(folder, f"seed_{seed}.run"))
    result["status"], result["seconds"] = status, seconds
    if status is None:
        faults.append("no exit status, the run did not finish")
    elif status == 124:
        faults.append("timed out")
    elif status != 0:
        faults.append(f"simulator exit {status}")
    if not os.path.exists(log_path):
        faults.append(f"no log {log_path}")
        return result

    figures = []
    verdicts = []
    errors = []
    rates = {}
    bench_errors = None
    test_seen = False
    with open(log_path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = TEST_LINE.match(line)
            if match:
                test_seen = True
                if match.group(1) != "workload" or int(match.group(2)) != seed:
                    faults.append(f"log is of test {match.group(1)} seed {match.group(2)}")
            if FIGURE.match(line):
                figures.append(float(FIGURE.match(line).group(1)))
            elif line.startswith("FIGURE"):
                faults.append(f"unparsed figure line: {line}")
            if BENCH_PASS.match(line):
                verdicts.append("PASS")
            elif BENCH_FAIL.match(line):
                verdicts.append("FAIL")
                bench_errors = tuple(int(value) for value in BENCH_FAIL.match(line).groups())
            elif BENCH_WATCHDOG.match(line):
                verdicts.append("WATCHDOG")
            elif line.startswith("BENCH"):
                faults.append(f"unparsed verdict line: {line}")
            if ERROR.match(line):
                errors.append(ERROR.match(line).group(1))
            match = ENGINE_RATE.match(line)
            if match:
                rates[int(match.group(1))] = (float(match.group(2)), float(match.group(5)))
            match = GAP.match(line)
            if match:
                result["gaps"].append(tuple(int(value) for value in match.groups()))

    if not test_seen:
        faults.append("no test line, the bench did not start")

    # Verdict of the bench
    if len(verdicts) != 1:
        faults.append(f"{len(verdicts)} verdict lines")
    else:
        result["verdict"] = verdicts[0]
        if verdicts[0] == "WATCHDOG":
            faults.append("bench watchdog")
        elif verdicts[0] == "FAIL":
            period_only = (bench_errors == (1, 0) and len(errors) == 1 and PERIOD_ERROR.match(errors[0]))
            if not period_only:
                faults.append(f"bench failed with {bench_errors[0]} errors: {errors[0] if errors else 'none printed'}")

    # Figure, and the engine that sets it
    if len(figures) != 1:
        faults.append("no FIGURE line" if not figures else f"{len(figures)} FIGURE lines")
    else:
        result["figure"] = figures[0]
        if figures[0] > bound:
            faults.append(f"{figures[0]:.2f} cycles a block, above {bound:.2f}")
    if sorted(rates) != list(range(ENGINES)):
        faults.append(f"rates of engines {sorted(rates)} only, {ENGINES} expected")
    elif result["figure"] is not None:
        worst = max(range(ENGINES), key=lambda engine: rates[engine][0])
        result["worst"] = worst
        result["end_to_end"] = rates[worst][1]
        if abs(rates[worst][0] - result["figure"]) > 0.011:
            faults.append(f"figure {result['figure']:.2f} differs from engine {worst}'s {rates[worst][0]:.2f}")
    return result


def show(value, form):
    return "-" if value is None else format(value, form)


def main():
    parser = argparse.ArgumentParser(description="top workload cycles a block of every seed against a bound")
    parser.add_argument("--folder", required=True, help="folder of seed_N.log and seed_N.run files")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--bound", type=float, required=True, help="most clk_core cycles a block")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"top workload over memory seeds {' '.join(str(seed) for seed in args.seeds)}, "
             f"bound {args.bound:.2f} clk_core cycles a block", "",
             "gaps: output tiles of the last frame written more than 132 cycles after the tile before", "",
             "seed  figure  worst engine  end to end  gaps  bench     exit  seconds  result",
             "----  ------  ------------  ----------  ----  --------  ----  -------  ------"]
    failed = 0
    details = []
    for seed in args.seeds:
        result = judge_seed(args.folder, seed, args.bound)
        passed = not result["faults"]
        failed += 0 if passed else 1

        lines.append(f"{seed:>4}  {show(result['figure'], '6.2f'):>6}  {show(result['worst'], 'd'):>12}  "
                     f"{show(result['end_to_end'], '10.2f'):>10}  {len(result['gaps']):>4}  {result['verdict']:<8}  "
                     f"{show(result['status'], 'd'):>4}  {show(result['seconds'], '7.1f'):>7}  "
                     f"{'pass' if passed else 'FAIL'}")
        for fault in result["faults"]:
            details.append(f"  FAIL  seed {seed}: {fault}")
        for engine, cycles, tile in result["gaps"]:
            details.append(f"  note  seed {seed}: engine {engine} took {cycles} cycles before output tile {tile}")

    lines += [""] + details + ["", f"THROUGHPUT {'PASS' if failed == 0 else 'FAIL'}: {failed} of "
                                   f"{len(args.seeds)} seeds failed"]
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
