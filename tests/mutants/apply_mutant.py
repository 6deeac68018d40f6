#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# apply_mutant.py : one mutant of mutants.toml on a copy of rtl/
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shutil
import sys
import tomllib


def fail(message):
    sys.exit(f"apply_mutant: {message}")


def find_mutant(table, number):
    with open(table, "rb") as handle:
        mutants = tomllib.load(handle)["mutant"]
    found = [mutant for mutant in mutants if mutant["number"] == number]
    if len(found) != 1:
        fail(f"{len(found)} entries for mutant {number} in {table}")
    return found[0]


def clone_module(out, clone):
    source = out / clone["file"]
    text = source.read_text()
    pattern = re.compile(rf"^module\s+{re.escape(clone['module'])}\b", re.M)
    text, count = pattern.subn(f"module {clone['as']}", text)
    if count != 1:
        fail(f"{clone['file']} declares module {clone['module']} {count} times")
    (out / f"{clone['as']}.sv").write_text(text)


def apply_edits(out, edits):
    by_file = {}
    for edit in edits:
        by_file.setdefault(edit["file"], []).append(edit)

    for name, file_edits in by_file.items():
        path = out / name
        if not path.is_file():
            fail(f"no file {name} in the copy")
        lines = path.read_text().split("\n")

        # Every line is checked before any is changed, so line numbers stay
        # those of the unchanged file.
        for edit in file_edits:
            index = edit["line"] - 1
            if index >= len(lines) or lines[index].rstrip() != edit["from"]:
                found = lines[index] if index < len(lines) else "past the end"
                fail(f"{name}:{edit['line']} reads {found!r}, not {edit['from']!r}")
        for edit in file_edits:
            replacement = edit["to"].split("\n") if edit["to"] else []
            lines[edit["line"] - 1] = replacement

        text = []
        for line in lines:
            text.extend(line if isinstance(line, list) else [line])
        path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--number", required=True, type=int)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mutant = find_mutant(args.table, args.number)
    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    sources = sorted(rtl.glob("*.sv"))
    if not sources:
        fail(f"no sources in {rtl}")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for source in sources:
        shutil.copy(source, out / source.name)

    for clone in mutant.get("clone", []):
        clone_module(out, clone)
    apply_edits(out, mutant.get("edit", []))

    # Every copied file must still read as the RTL does, but for the edits
    changed = [source.name for source in sources
               if (out / source.name).read_text() != source.read_text()]
    if not changed:
        fail(f"mutant {args.number} changed no file")
    files = sorted(str(path.resolve()) for path in out.glob("*.sv"))
    (out / "files.txt").write_text(" ".join(files) + "\n")
    (out / "unit.txt").write_text(f"{mutant['unit']} {' '.join(mutant.get('parameters', []))}\n")
    print(f"apply_mutant: mutant {args.number} ({mutant['place']}, {mutant['instance']}) "
          f"changes {', '.join(changed)} in {out}")


if __name__ == "__main__":
    main()
