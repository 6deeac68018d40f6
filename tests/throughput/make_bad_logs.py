#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_logs.py : workload logs without a figure or with an error
# ----------------------------------------------------------------------------

import os
import shutil
import sys


def write_variant(folder, name, seed, lines, run_file):
    os.makedirs(os.path.join(folder, name), exist_ok=True)
    with open(os.path.join(folder, name, f"seed_{seed}.log"), "w") as handle:
        handle.writelines(lines)
    shutil.copy(run_file, os.path.join(folder, name, f"seed_{seed}.run"))


def main(log_file, run_file, folder, seed):
    with open(log_file) as handle:
        lines = handle.readlines()
    if sum(line.startswith("FIGURE block_cycles ") for line in lines) != 1 or "BENCH PASS\n" not in lines:
        sys.exit(f"make_bad_logs: {log_file} is not a passing workload log with one figure")

    # The figure line lost, as from a bench that ends before its measurement
    write_variant(folder, "no_figure", seed, [line for line in lines if not line.startswith("FIGURE")], run_file)

    # An output mismatch beside a figure within the bound
    verdict = lines.index("BENCH PASS\n")
    failing = lines[:verdict] + ["ERROR at 70.782 us: t_workload frame 1: 3 output beats differ from the model\n",
                                 "BENCH FAIL test=workload with 1 errors (0 at the AXI port)\n"] + lines[verdict + 1:]
    write_variant(folder, "bench_error", seed, failing, run_file)
    print(f"make_bad_logs: no_figure and bench_error logs of seed {seed} in {folder}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]))
