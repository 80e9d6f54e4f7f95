#!/usr/bin/env python3
# =============================================================================
# views_manifest.py : manifest of the hand-off views
# =============================================================================

import argparse
import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(files):
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                          text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", *files],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+modified" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--level", action="append", default=[], required=True,
                        help="NAME=RUN=SIGNOFF_FOLDER")
    parser.add_argument("--committed", nargs="*", default=[],
                        help="committed files the views are written with")
    parser.add_argument("entries", nargs="+",
                        help="VIEW=KIND=SOURCE, KIND input (judged by sign-off), output "
                             "(written by sign-off) or made (written here from SOURCE)")
    arguments = parser.parse_args()

    # Every level needs its run name and a sign-off report.
    levels = {}
    for item in arguments.level:
        name, run, folder = item.split("=", 2)
        if not run:
            sys.exit(f"views_manifest: no run named for {name}")
        report_path = Path(folder) / "report.json"
        if not report_path.is_file():
            sys.exit(f"views_manifest: no sign-off report {report_path}")
        report = json.loads(report_path.read_text())
        if report.get("name") != name:
            sys.exit(f"views_manifest: {report_path} is the report of {report.get('name')}")
        levels[name] = {"run": run, "verdict": report["verdict"],
                        "inputs": set(report["inputs"].values())}

    judged = set().union(*(level["inputs"] for level in levels.values()))
    revision = commit(arguments.committed)
    rows = []
    failures = 0
    for entry in arguments.entries:
        view, kind, source = entry.split("=", 2)
        level = next((name for name in levels if Path(view).name.startswith(name)), None)
        if level is None:
            sys.exit(f"views_manifest: {view} belongs to no level")
        path = arguments.views / view
        if not path.is_file() or not Path(source).is_file():
            sys.exit(f"views_manifest: {path} or {source} is missing")

        # Inputs and the databases of made views must be files that a sign-off
        # run judged, found by content because the folders can differ. The
        # tile's abstract and timing views are inputs of the top's run.
        if kind in ("input", "made") and sha256(source) not in judged:
            print(f"views_manifest: {source} was judged by no sign-off run")
            failures += 1
        if kind == "input" and sha256(path) != sha256(source):
            print(f"views_manifest: {path} differs from {source}")
            failures += 1
        rows.append([view, level, kind, source, levels[level]["run"],
                     f"SIGNOFF {levels[level]['verdict']}", revision, sha256(path)])

    with open(arguments.views / "manifest.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "kind", "source", "run", "signoff", "commit", "sha256"])
        writer.writerows(rows)
    print(f"views_manifest: {len(rows)} files, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
