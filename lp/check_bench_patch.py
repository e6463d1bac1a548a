#!/usr/bin/env python3
"""Checks that a bench patch only adds lines to the locked bench, each hunk at its stated line."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def read_patch(path):
    files = []
    problems = []
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("--- "):
            if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
                problems.append(f"line {index + 1}: file header without '+++'")
                index += 1
                continue
            old = line[4:].split("\t")[0]
            new = lines[index + 1][4:].split("\t")[0]
            current = {"old": old, "new": new, "hunks": 0, "added": 0}
            files.append(current)
            index += 2
            continue
        match = HUNK.match(line)
        if match:
            if current is None:
                problems.append(f"line {index + 1}: hunk before a file header")
                break
            old_count = int(match.group(2) or 1)
            new_count = int(match.group(4) or 1)
            current["hunks"] += 1
            index += 1
            seen_old = 0
            seen_new = 0
            while index < len(lines) and (seen_old < old_count or seen_new < new_count):
                body = lines[index]
                if body.startswith("-"):
                    problems.append(f"line {index + 1}: removes a line of {current['old']}: {body[1:].strip()}")
                    seen_old += 1
                elif body.startswith("+"):
                    seen_new += 1
                    current["added"] += 1
                elif body.startswith(" ") or body == "":
                    seen_old += 1
                    seen_new += 1
                elif body.startswith("\\"):
                    problems.append(f"line {index + 1}: changes the end of a file")
                else:
                    problems.append(f"line {index + 1}: not a line of a unified hunk")
                    break
                index += 1
            if seen_old != old_count or seen_new != new_count:
                problems.append(f"hunk {current['hunks']} of {current['old']}: its header's counts do not match")
            continue
        if line.startswith("\\"):
            problems.append(f"line {index + 1}: changes the end of a file")
        index += 1
    return files, problems


def strip_prefix(name):
    return name.split("/", 1)[1] if "/" in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--locked", required=True, help="folder that holds tb/ of the locked bench")
    args = parser.parse_args()

    if not os.path.isfile(args.patch):
        print(f"BENCH PATCH FAIL: {args.patch} not found")
        return 1
    files, problems = read_patch(args.patch)
    if not files:
        problems.append("no file in the patch")

    for entry in files:
        old = strip_prefix(entry["old"])
        new = strip_prefix(entry["new"])
        if old != new or entry["old"] == "/dev/null":
            problems.append(f"{entry['old']} -> {entry['new']}: adds, renames or deletes a file")
        elif not old.startswith("tb/") or not os.path.isfile(os.path.join(args.locked, old)):
            problems.append(f"{old}: not a file of the locked bench")

    with tempfile.TemporaryDirectory() as work:
        shutil.copytree(os.path.join(args.locked, "tb"), os.path.join(work, "tb"))
        result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", work, "-i",
                                 os.path.abspath(args.patch)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != 0:
            problems.append("patch -F0 does not apply: " + " ".join(output.split())[:300])
        for line in output.splitlines():
            if re.search(r"offset|fuzz|FAILED|reversed|already applied", line, re.IGNORECASE):
                problems.append("hunk not exact: " + line.strip())

        if result.returncode == 0:
            for entry in files:
                name = strip_prefix(entry["old"])
                locked = os.path.join(args.locked, name)
                patched = os.path.join(work, name)
                if not os.path.isfile(locked) or not os.path.isfile(patched):
                    continue
                compare = subprocess.run(["diff", locked, patched], capture_output=True, text=True)
                for line in compare.stdout.splitlines():
                    if re.match(r"^\d+(,\d+)?[cd]\d+", line):
                        problems.append(f"{name}: locked lines {line.split('c')[0].split('d')[0]} changed or removed")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"BENCH PATCH FAIL: {args.patch}, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    added = sum(entry["added"] for entry in files)
    hunks = sum(entry["hunks"] for entry in files)
    names = ", ".join(strip_prefix(entry["old"]) for entry in files)
    print(f"BENCH PATCH PASS: {args.patch} adds {added} lines in {hunks} hunks to {names}, and changes no locked line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
