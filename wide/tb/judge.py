"""Verdict of the locked bench's runs with the wide line buffer's assertions bound in, from their logs."""

import argparse
import re
import sys
from pathlib import Path

# every run must have exercised each check at least once
COUNTS = ("clock_checks", "role_checks", "data_checks", "row_loads", "header_takes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    runs = [line.strip() for line in Path(args.runs).read_text().splitlines() if line.strip()]
    status = {}
    status_file = Path(args.logs) / "status.txt"
    if status_file.exists():
        for line in status_file.read_text().splitlines():
            name, code = line.rsplit(" ", 1)
            status[name] = int(code)

    failed = []
    print(f"{'run':<28} {'cycles':>7} {'enabled':>8} {'writes':>6} {'row loads':>9} {'headers':>7} "
          f"{'data':>6}  verdict")
    for name in runs:
        log = Path(args.logs) / f"{name}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        checks = re.search(rf"^WIDE_CHECKS run={re.escape(name)} (.*)$", text, re.M)
        figures = dict((key, int(value)) for key, value in re.findall(r"(\w+)=(\d+)", checks.group(1))) if checks else {}
        sram_lines = re.findall(rf"^WIDE_SRAM run={re.escape(name)} (.*)$", text, re.M)
        enabled = cycles = writes = 0
        for line in sram_lines:
            values = dict((key, int(value)) for key, value in re.findall(r"(\w+)=(\d+)", line))
            enabled += values.get("enabled", 0)
            cycles = values.get("cycles", 0)
            writes += values.get("writes", 0)
        reasons = []
        if not text:
            reasons.append("no log")
        else:
            if status.get(name) != 0:
                reasons.append(f"exit {status.get(name, 'missing')}")
            if "BENCH PASS" not in text:
                reasons.append("no BENCH PASS")
            if not checks or len(sram_lines) != 8:
                reasons.append("no check summary")
            elif figures.get("failures", 1) != 0:
                reasons.append(f"{figures['failures']} assertion failures")
            missing = [key for key in COUNTS if checks and figures.get(key, 0) == 0]
            if missing:
                reasons.append("never exercised: " + ", ".join(missing))
        share = f"{100.0 * enabled / (8 * cycles):.1f}%" if cycles else "-"
        print(f"{name:<28} {cycles:>7} {share:>8} {writes:>6} {figures.get('row_loads', 0):>9} "
              f"{figures.get('header_takes', 0):>7} {figures.get('data_checks', 0):>6}  "
              f"{'pass' if not reasons else 'FAIL: ' + '; '.join(reasons)}")
        if reasons:
            failed.append(name)
            for line in [line for line in text.splitlines() if re.search(r"error", line, re.I)][:3]:
                print(f"    {line.strip()}")

    if not runs:
        print("WIDE ASSERTIONS FAIL: no runs listed")
        return 1
    if failed:
        print(f"WIDE ASSERTIONS FAIL: {len(failed)} of {len(runs)} runs failed ({', '.join(failed)})")
        return 1
    print(f"WIDE ASSERTIONS PASS: {len(runs)} runs of the locked bench with the line buffer's assertions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
