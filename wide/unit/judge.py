"""Verdict of the line buffer's unit runs, from their logs and exit codes."""

import argparse
import re
import sys
from pathlib import Path


def read_runs(path):
    runs = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, *plusargs = line.split()
        runs.append((name, plusargs))
    return runs


def read_status(path):
    status = {}
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            name, code = line.split()
            status[name] = int(code)
    return status


def figures(text, name):
    found = {}
    for line in text.splitlines():
        if not line.startswith(f"UNIT run={name} "):
            continue
        for key, value in re.findall(r"(\w+)=(\d+)", line):
            found.setdefault(key, int(value))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    runs = read_runs(args.runs)
    status = read_status(Path(args.logs) / "status.txt")
    failed = []
    totals = {"cycles": 0, "windows": 0, "operand_checks": 0, "header_checks": 0}
    print(f"{'run':<11} {'seed':>4} {'cycles':>8} {'windows':>8} {'whole':>6} {'wraps':>5} {'cut':>4} "
          f"{'restarts':>8} {'operands':>9} {'headers':>8}  verdict")
    for name, plusargs in runs:
        log = Path(args.logs) / f"{name}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        found = figures(text, name)
        checks = re.search(rf"^WIDE_CHECKS run={re.escape(name)} failures=(\d+)", text, re.M)
        passed = (status.get(name) == 0 and f"UNIT PASS run={name}" in text
                  and f"UNIT FAIL run={name}" not in text and found.get("compared_whole", 0) > 0
                  and checks is not None and int(checks.group(1)) == 0)
        if passed:
            verdict = "pass"
        elif not text:
            verdict = "FAIL: no log"
        else:
            reason = re.search(rf"UNIT FAIL run={re.escape(name)}: (.*)", text)
            if reason:
                verdict = "FAIL: " + reason.group(1)
            elif checks is not None and int(checks.group(1)) != 0:
                verdict = f"FAIL: {checks.group(1)} assertion failures"
            elif checks is None and f"UNIT PASS run={name}" in text:
                verdict = "FAIL: no assertion summary"
            else:
                verdict = f"FAIL: exit {status.get(name, 'missing')}, no verdict"
            if checks is not None and int(checks.group(1)) != 0 and reason:
                verdict += f", {checks.group(1)} assertion failures"
        print(f"{name:<11} {found.get('seed', 0):>4} {found.get('cycles', 0):>8} {found.get('windows', 0):>8} "
              f"{found.get('compared_whole', 0):>6} {found.get('wraps', 0):>5} {found.get('cut', 0):>4} "
              f"{found.get('restarts', 0):>8} {found.get('operand_checks', 0):>9} {found.get('header_checks', 0):>8}  "
              f"{verdict}")
        for key in totals:
            totals[key] += found.get(key, 0)
        if not passed:
            failed.append(name)
            shown = [line for line in text.splitlines() if line.startswith("MISMATCH") or re.search(r"error", line, re.I)]
            for line in shown[:3]:
                print(f"    {line.strip()}")

    if not runs:
        print("WIDE UNIT BENCH FAIL: no runs listed")
        return 1
    if failed:
        print(f"WIDE UNIT BENCH FAIL: {len(failed)} of {len(runs)} runs failed ({', '.join(failed)})")
        return 1
    print(f"WIDE UNIT BENCH PASS: {len(runs)} runs, {totals['cycles']} cycles, {totals['windows']} windows, "
          f"{totals['operand_checks']} operand and {totals['header_checks']} tap header comparisons")
    return 0


if __name__ == "__main__":
    sys.exit(main())
