#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py : hand-off files, their sources and manifest
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

LEVELS = ("tnr_engine", "tnr_top")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

# ============================================================================
# Files of the hand-off
# ============================================================================


def build_files():
    """(hand-off path, build source or None, level, kind, stage, stamp, read by the sign-off)"""
    files = [
        ("gds/tnr_engine.gds", "tnr_engine/final.gds", "tnr_engine", "GDS", "engine GDS", "tnr_engine/gds.stamp", True),
        ("gds/tnr_top.gds", "tnr_top/final.gds", "tnr_top", "GDS",
         "top GDS merged with the eight engines", "tnr_top/gds.stamp", True),
        ("views/tnr_engine.lef", "tnr_engine/views/tnr_engine.lef", "tnr_engine", "LEF",
         "engine abstract of the final database", "tnr_engine/views/views.stamp", True),
        ("views/tnr_top.lef", None, "tnr_top", "LEF",
         "top abstract of the final database, written by the hand-off", "tnr_top/final.stamp", False),
        ("netlist/tnr_engine.v", "tnr_engine/final.v", "tnr_engine", "netlist",
         "engine final netlist, with scan", "tnr_engine/final.stamp", False),
        ("netlist/tnr_engine_place.v", "tnr_engine/place.v", "tnr_engine", "netlist",
         "engine placed netlist, which the equivalence proof with the RTL reads", "tnr_engine/place.stamp", False),
        ("netlist/tnr_top.v", "tnr_top/final.v", "tnr_top", "netlist",
         "top final netlist, with scan", "tnr_top/final.stamp", False),
        ("netlist/tnr_top_synth.v", "tnr_top/synth.v", "tnr_top", "netlist",
         "top synthesis netlist, against which the sign-off's equivalence check compares the layout",
         "tnr_top/synth.stamp", True),
    ]
    for corner, tag in CORNERS:
        files.append((f"views/tnr_engine_{corner}.lib", f"tnr_engine/views/tnr_engine_{corner}.lib", "tnr_engine",
                      "Liberty", f"engine timing view at {tag}", "tnr_engine/views/views.stamp", True))
        files.append((f"views/tnr_top_{corner}.lib", None, "tnr_top", "Liberty",
                      f"top timing view at {tag}, written by the hand-off", "tnr_top/final.stamp", False))
    for level in LEVELS:
        for corner, tag in CORNERS:
            files.append((f"spef/{level}_{tag}.spef", f"signoff/{level}/parasitics/{tag}.spef", level, "SPEF",
                          f"sign-off extraction at {tag}", f"{level}/final.stamp", False))
    return files


def sign_off_reports(build):
    return [os.path.join(build, "signoff", level, "report.json") for level in LEVELS]


def sign_off_sdcs(level):
    """(mode, constraints file) as the level's sign-off configuration names them"""
    with open(f"signoff/{level}.toml", "rb") as handle:
        config = tomllib.load(handle)
    modes = []
    for mode in config.get("mode", []):
        for path in mode["sdc"]:
            modes.append((mode["name"], path))
    if not modes:
        sys.exit(f"handoff: signoff/{level}.toml names no mode")
    return modes


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True).stdout


# ============================================================================
# Inputs
# ============================================================================

def check_inputs(args):
    needed = [source for _, source, *_ in build_files() if source]
    needed += ["tnr_engine/final.odb", "tnr_top/final.odb", "tnr_top/final.spef", "tnr_top/final_shell.gds"]
    needed = [os.path.join(args.build, path) for path in needed] + sign_off_reports(args.build)
    missing = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        print(f"handoff: missing or empty: {path}")
    if missing:
        sys.exit(f"handoff: {len(missing)} inputs are missing; run make signoff first")
    print(f"handoff: {len(needed)} inputs present")


# ============================================================================
# Copies
# ============================================================================

def signed_off_hashes(build, level):
    with open(os.path.join(build, "signoff", level, "report.json")) as handle:
        return json.load(handle)["inputs"]


def sdc_as_read(path, wanted):
    """The text of a constraints file whose hash the sign-off recorded, from the
    checkout or else from the history, and the commits that hold it."""
    if sha256(path) == wanted:
        with open(path, "rb") as handle:
            return handle.read(), "checkout"
    for commit in git("rev-list", "HEAD", "--", path).decode().split():
        try:
            text = git("show", f"{commit}:{path}")
        except subprocess.CalledProcessError:
            continue
        if hashlib.sha256(text).hexdigest() == wanted:
            return text, commit[:7]
    sys.exit(f"handoff: no version of {path} in the checkout or its history has the hash that the sign-off read")


def collect(args):
    out = args.out
    for handoff, source, *_ in build_files():
        if source is None:
            continue
        target = os.path.join(out, handoff)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(args.build, source), target)
    for level in LEVELS:
        hashes = signed_off_hashes(args.build, level)
        for mode, path in sign_off_sdcs(level):
            if path not in hashes:
                sys.exit(f"handoff: the sign-off of {level} lists no input {path}")
            text, origin = sdc_as_read(path, hashes[path])
            target = os.path.join(out, "sdc", f"{level}_{mode}.sdc")
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "wb") as handle:
                handle.write(text)
            print(f"handoff: {path} as the sign-off of {level} read it, from the {origin}")
    print(f"handoff: copied into {out}")


# ============================================================================
# Commits of build stages
# ============================================================================

class History:
    """Commits of the checkout's branch, newest first, and the commits at which
    a tracked file held a given content."""

    def __init__(self):
        self.commits = git("rev-list", "HEAD").decode().split()
        self.tracked = set(git("ls-files").decode().splitlines())
        self.folders = {path.split("/")[0] for path in self.tracked if "/" in path}
        self.versions = {}

    def is_source(self, path):
        """A file of the repository, or one that was and has since gone."""
        return path in self.tracked or (not path.startswith("/") and path.split("/")[0] in self.folders
                                        and path.split("/")[0] not in ("build",))

    def holding(self, path, digest):
        if path not in self.versions:
            changes = git("rev-list", "HEAD", "--", path).decode().split()
            index = {commit: number for number, commit in enumerate(self.commits)}
            spans = []
            newer = 0
            for commit in changes:
                try:
                    content = git("show", f"{commit}:{path}")
                    found = hashlib.sha256(content).hexdigest()
                except subprocess.CalledProcessError:
                    found = None
                spans.append((found, newer, index[commit]))
                newer = index[commit] + 1
            self.versions[path] = spans
        held = set()
        for found, newest, oldest in self.versions[path]:
            if found == digest:
                held.update(range(newest, oldest + 1))
        return held


def read_stamp(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "missing":
                entries.append((None, words[1]))
            elif len(words) == 2:
                entries.append((words[0], words[1]))
    return entries


def build_relative(path):
    """A stamp's path to a build file, relative to the build folder, or None."""
    parts = path.split("/")
    for number, part in enumerate(parts):
        if part in LEVELS or part == "rules":
            return "/".join(parts[number:])
    return None


def stamp_of(build, relative):
    folder, name = os.path.split(relative)
    stem, extension = os.path.splitext(name)
    candidates = [os.path.join(folder, f"{stem}.stamp")]
    if extension == ".gds":
        candidates.append(os.path.join(folder, "gds.stamp"))
    if folder.endswith("views"):
        candidates.append(os.path.join(folder, "views.stamp"))
    if folder == "rules":
        candidates.append(os.path.join(folder, stem.split(".")[0] + ".stamp"))
    for candidate in candidates:
        if os.path.isfile(os.path.join(build, candidate)):
            return candidate
    return None


def stage_commits(build, stamp, history, known):
    """Commits whose tracked files match every stamp of the stage and of the
    stages before it, with the stamped build files that differ from the build."""
    seen = set()
    queue = [stamp]
    repository = {}
    notes = []
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for digest, path in read_stamp(os.path.join(build, current)):
            if history.is_source(path):
                if digest is None:
                    notes.append(f"{current} was made without {path}")
                elif repository.setdefault(path, digest) != digest:
                    notes.append(f"{path} differs between the stages' stamps")
                continue
            relative = build_relative(path)
            if relative is None:
                continue
            if digest is not None and known.get(relative) not in (None, digest):
                notes.append(f"{current} names another {relative} than the hand-off holds")
            earlier = stamp_of(build, relative)
            if earlier:
                queue.append(earlier)
    commits = set(range(len(history.commits)))
    for path, digest in repository.items():
        commits &= history.holding(path, digest)
    ordered = sorted(commits)
    if not ordered:
        return None, sorted(seen), notes
    newest, oldest = history.commits[ordered[0]][:7], history.commits[ordered[-1]][:7]
    span = newest if newest == oldest else f"{oldest}..{newest}"
    return span, sorted(seen), notes


# ============================================================================
# Manifest
# ============================================================================

def manifest(args):
    history = History()
    head = history.commits[0][:7]
    dirty = bool(git("status", "--porcelain", "--untracked-files=no").strip())

    known = {}
    for relative in ("tnr_engine/final.odb", "tnr_engine/final.spef", "tnr_engine/final.def",
                     "tnr_top/final.odb", "tnr_top/final.spef", "tnr_top/final.def"):
        known[relative] = sha256(os.path.join(args.build, relative))

    rows = []
    for handoff, source, level, kind, stage, stamp, signed in build_files():
        path = os.path.join(args.out, handoff)
        rows.append({"file": handoff, "level": level, "kind": kind, "stage": stage, "signed": signed,
                     "source": source or "written from tnr_top/final.odb", "stamp": stamp, "path": path})
    for level in LEVELS:
        for mode, sdc in sign_off_sdcs(level):
            rows.append({"file": f"sdc/{level}_{mode}.sdc", "level": level, "kind": "SDC",
                         "stage": f"constraints of mode {mode}, as the sign-off read them", "source": sdc,
                         "stamp": None, "signed": True,
                         "path": os.path.join(args.out, "sdc", f"{level}_{mode}.sdc")})

    failures = []
    for row in rows:
        path = row["path"]
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{row['file']} is missing or empty")
            continue
        row["bytes"] = os.path.getsize(path)
        row["sha256"] = sha256(path)
        if row["kind"] != "SDC":
            known[row["source"]] = row["sha256"]

    # Build files handed over unchanged must be those that the sign-off read
    for level in LEVELS:
        report = os.path.join(args.build, "signoff", level, "report.json")
        with open(report) as handle:
            run = json.load(handle)
        for path, digest in run["inputs"].items():
            relative = None if history.is_source(path) else build_relative(path)
            for row in rows:
                if row.get("sha256") is None:
                    continue
                if (relative and row["source"] == relative and row["kind"] != "SDC") or \
                        (row["kind"] == "SDC" and row["level"] == level and row["source"] == path):
                    row.setdefault("signed_off_by", [])
                    row["named"] = True
                    if row["sha256"] == digest:
                        row["signed_off_by"].append(level)
                    else:
                        failures.append(f"{row['file']} is not the {path} that the sign-off of {level} read")
        for row in rows:
            if row["level"] == level:
                row["signoff_verdict"] = run.get("verdict", "none")
    for row in rows:
        if row.pop("signed") and "sha256" in row and not row.pop("named", False):
            failures.append(f"{row['file']} is no input of either sign-off run")

    # Commits of the stages
    for row in rows:
        if row["kind"] == "SDC":
            digest = row.get("sha256")
            held = history.holding(row["source"], digest) if digest else set()
            ordered = sorted(held)
            if ordered:
                newest, oldest = history.commits[ordered[0]][:7], history.commits[ordered[-1]][:7]
                row["commit"] = newest if newest == oldest else f"{oldest}..{newest}"
            else:
                row["commit"] = "none"
                failures.append(f"{row['file']}: no commit holds this content")
            continue
        span, stamps, notes = stage_commits(args.build, row["stamp"], history, known)
        row["commit"] = span or "none"
        row["stamps"] = stamps
        if notes:
            row["notes"] = sorted(set(notes))
        if span is None:
            failures.append(f"{row['file']}: no commit of the branch holds the inputs stamped for {row['stamp']}")
        for note in row.get("notes", []):
            if "names another" in note:
                failures.append(f"{row['file']}: {note}; run make signoff")

    for row in rows:
        del row["path"]
        row.pop("named", None)
    record = {
        "design": "Tawny-TNR",
        "checkout": head + (" with uncommitted changes" if dirty else ""),
        "build": os.path.abspath(args.build),
        "files": rows,
    }
    with open(os.path.join(args.out, "manifest.json"), "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write(f"# Tawny-TNR hand-off, checkout {record['checkout']}, build {record['build']}\n")
        handle.write("# commit: the commits at which the tracked files stamped for the stage and the stages\n"
                     "# before it all held their stamped content\n")
        handle.write(f"# {'file':<30} {'commit':<16} {'signed off':<10} {'sha256':<64}  stage\n")
        for row in rows:
            signed = ",".join(level.replace("tnr_", "") for level in row.get("signed_off_by", [])) or "-"
            handle.write(f"{row['file']:<32} {row['commit']:<16} {signed:<10} {row.get('sha256', '-'):<64}  "
                         f"{row['stage']}\n")
    print(f"handoff: manifest of {len(rows)} files in {args.out}/manifest.txt, checkout {record['checkout']}")
    for level in LEVELS:
        verdicts = {row["signoff_verdict"] for row in rows if row["level"] == level}
        print(f"handoff: sign-off verdict of {level}: {' '.join(sorted(verdicts))}")
    for failure in failures:
        print(f"handoff: FAIL {failure}")
    if failures:
        sys.exit(f"handoff: {len(failures)} failures")


def main():
    parser = argparse.ArgumentParser(description="Hand-off files of both levels and their manifest")
    parser.add_argument("step", choices=("inputs", "collect", "manifest"))
    parser.add_argument("--build", required=True, help="the build folder")
    parser.add_argument("--out", required=True, help="the hand-off folder")
    args = parser.parse_args()
    {"inputs": check_inputs, "collect": collect, "manifest": manifest}[args.step](args)


if __name__ == "__main__":
    main()
