#!/usr/bin/env python3
"""Writes the hand-off folder's manifest: each file with its size, SHA-256
and the step that made it, the commit of the checkout, and the sign-off runs
of the same layouts. It fails on a missing file, and when a file handed off
differs from the one that a sign-off run read (by the SHA-256 that the run's
report gives for its inputs)."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

MADE_BY = {
    ".gds": "the level's final layout, merged with the kit's cells (and the tile's, at the top) by the GDS stage",
    ".lef": "abstract of the final database, the level's view stage",
    "_ss.lib": "timing model at SS, written in a session with SS alone loaded",
    "_tt.lib": "timing model at TT, written in a session with TT alone loaded",
    "_ff.lib": "timing model at FF, written in a session with FF alone loaded",
    "_physical.v": "final netlist with fill, tap and decap cells, from the final database",
    ".v": "final netlist without fill, tap and decap cells, from the final database",
    "_ss.spef": "extraction of the final database by the kit's rules, for SS",
    "_ff.spef": "extraction of the final database by the kit's rules, for FF (the kit has one set of rules)",
    ".func.sdc": "func constraints as sign-off reads them, written from the final database",
    ".shift.sdc": "shift constraints as sign-off reads them, written from the final database",
}


def made_by(name):
    for suffix in sorted(MADE_BY, key=len, reverse=True):
        if name.endswith(suffix):
            return MADE_BY[suffix]
    return "unknown"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--expect", nargs="+", required=True, help="files the folder must hold")
    parser.add_argument("--run", action="append", default=[], help="NAME=REPORT.json of a sign-off run")
    parser.add_argument("--same", action="append", default=[],
                        help="REPORT.json,HANDED,READ: HANDED must equal the READ that the run read")
    arguments = parser.parse_args()

    problems = []
    commit = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    lines = ["Fujieda-FP hand-off views",
             "commit: %s%s" % (commit, " with uncommitted changes" if dirty else ""),
             "written: %s UTC" % datetime.datetime.utcnow().strftime("%Y-%m-%d %H:%M"),
             ""]

    lines.append("sign-off runs of these layouts:")
    for item in arguments.run:
        name, path = item.split("=", 1)
        try:
            with open(path) as handle:
                report = json.load(handle)
            lines.append("  %-14s %s: verdict %s, release %s" % (name, os.path.dirname(path),
                         report.get("verdict"), report.get("release")))
        except (OSError, ValueError) as error:
            lines.append("  %-14s %s: no report (%s)" % (name, path, error))
    lines.append("")

    lines.append("%-34s %12s  %-64s  %s" % ("file", "bytes", "sha256", "made by"))
    sums = {}
    for relative in arguments.expect:
        path = os.path.join(arguments.folder, relative)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append("missing or empty: %s" % relative)
            continue
        sums[relative] = sha256(path)
        lines.append("%-34s %12d  %s  %s" % (relative, os.path.getsize(path), sums[relative],
                                             made_by(relative)))
    lines.append("")

    if arguments.same:
        lines.append("files handed off against the inputs of the sign-off runs:")
    reports = {}
    for item in arguments.same:
        report, handed, read = item.split(",")
        if report not in reports:
            try:
                with open(report) as handle:
                    reports[report] = json.load(handle)["inputs"]
            except (OSError, ValueError, KeyError) as error:
                reports[report] = None
                problems.append("%s names no inputs: %s" % (report, error))
        inputs = reports[report]
        if inputs is None:
            continue
        if read not in inputs:
            problems.append("the run of %s read no %s" % (report, read))
        elif handed not in sums:
            problems.append("%s was not handed off" % handed)
        elif inputs[read] != sums[handed]:
            problems.append("%s differs from the %s that the run of %s read" % (handed, read, report))
        else:
            lines.append("  %s is the %s that %s read" % (handed, read, os.path.dirname(report)))
    lines.append("")

    lines.extend("PROBLEM: %s" % problem for problem in problems)
    lines.append("manifest: %d files, %s" % (len(sums), "FAIL" if problems else "complete"))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.folder, "MANIFEST.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
