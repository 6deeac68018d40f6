#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# judge_mutants.py : verdicts of the mutant proofs against the table
# ----------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys
import tomllib


def read_summary(path):
    """The summary of one proof as a dict, or None where it was not written."""
    if not path.is_file():
        return None
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if not key or not value:
            raise ValueError(f"{path}: unparsed line {line!r}")
        summary[key] = value
    for key in ("result", "exit", "seconds"):
        if key not in summary:
            raise ValueError(f"{path}: no {key} line")
    if summary["result"] not in ("equal", "differs", "undecided", "refused"):
        raise ValueError(f"{path}: unknown result {summary['result']}")
    return summary


def replay(summary, first_difference):
    """The first differing output of a miter's waves, or why there is none."""
    if "trace" not in summary or "waves" not in summary:
        return "no replayed witness"
    golden, candidate, inputs = summary["waves"].split()
    run = subprocess.run([sys.executable, first_difference, summary["trace"], golden, candidate, inputs + "clk"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        return "witness did not replay: " + run.stderr.strip()
    return run.stdout.strip()


def named(text):
    """The port or pin that a difference names first, or None."""
    words = text.split()
    if not words or words[0] in ("miter", "no", "witness"):
        return None
    return words[0]


def judge(mutant, folder, first_difference):
    """Verdict, how it was reached, and the proofs' times."""
    forward = read_summary(folder / "forward.summary")
    back = read_summary(folder / "back.summary")
    unit = read_summary(folder / "unit.summary")
    times = []

    if forward is None:
        return "failed", "the engine proof wrote no summary (time-out or crash)", times
    times.append(f"engine {forward['seconds']} s")
    if forward["result"] == "refused":
        return "failed", f"the engine proof refused its input (exit {forward['exit']})", times

    if forward["result"] == "differs":
        return "differs", f"engine: {forward.get('difference', 'no difference named')}", times

    if forward["result"] == "equal":
        if back is None:
            return "failed", "the reverse engine proof wrote no summary", times
        times.append(f"reverse {back['seconds']} s")
        if back["result"] == "equal":
            return "equal", "engine, both ways", times
        if back["result"] == "differs":
            return "differs", f"engine reverse: {back.get('difference', 'no difference named')}", times
        return "undecided", f"engine reverse ended {back['result']} (exit {back['exit']})", times

    # The engine proof ran out of time, so the unit that holds the change is
    # tried from a start of zeros.
    engine_note = f"engine undecided after {forward['seconds']} s"
    if unit is None:
        return "failed", f"{engine_note}; the unit miter wrote no summary", times
    times.append(f"unit {unit['seconds']} s")
    where = f"{engine_note}; unit {mutant['unit']}"
    if unit["result"] == "equal":
        return "equal", f"{where}, from zeros", times
    if unit["result"] == "differs":
        return "differs", f"{where}: {replay(unit, first_difference)}", times
    return unit["result"], f"{where} ended {unit['result']} after {unit['seconds']} s", times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--numbers", required=True, nargs="+", type=int)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.table, "rb") as handle:
        mutants = {mutant["number"]: mutant for mutant in tomllib.load(handle)["mutant"]}
    first_difference = str(pathlib.Path(__file__).with_name("first_difference.py"))

    lines = []
    failures = 0
    for number in args.numbers:
        if number not in mutants:
            sys.exit(f"judge_mutants: mutant {number} is not in {args.table}")
        mutant = mutants[number]
        try:
            verdict, how, times = judge(mutant, pathlib.Path(args.folder) / str(number), first_difference)
        except ValueError as error:
            verdict, how, times = "failed", str(error), []

        expected = verdict == mutant["expect"]
        if expected and "pin_of" in mutant:
            name = named(how.split(": ", 1)[-1])
            if name is None or f".{mutant['pin_of']}." not in f".{name}":
                expected = False
                how += f" (no pin of {mutant['pin_of']} named)"
        status = "pass" if expected else "FAIL"
        failures += not expected
        role = "caught" if mutant.get("caught") else "survivor"
        lines.append(f"{status:4}  mutant {number:<3} {role:8}  {verdict:9} (expected {mutant['expect']}): "
                     f"{how}; {', '.join(times) or 'no time'}")

    lines.append(f"MUTANT PROOFS {'PASS' if failures == 0 else 'FAIL'}: "
                 f"{len(args.numbers) - failures} of {len(args.numbers)} as expected")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
