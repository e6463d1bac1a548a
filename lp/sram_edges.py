#!/usr/bin/env python3
"""Judges the SRAM clock checks of each run and tabulates the clock edges at every SRAM."""

import argparse
import os
import re
import sys

EDGES = re.compile(r"^SRAM_EDGES run=(\S+) sram=(\d) enabled=(\d+) cycles=(\d+) unknown=(\d+)$")
CHECKS = re.compile(r"^SRAM_CHECKS run=(\S+) failures=(\d+) clock_checks=(\d+) read_checks=(\d+) header_loads=(\d+)$")
SRAMS = 9


def judge(name, log_path, status):
    problems = []
    if status is None:
        problems.append("no exit status")
    elif status != 0:
        problems.append(f"simulator exit status {status}")
    if not os.path.isfile(log_path):
        return problems + ["no log"], None
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()

    bench = [line for line in lines if line.startswith("BENCH ")]
    if not bench or bench[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
        problems.append(bench[-1] if bench else "no BENCH line")
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("FATAL")]
    if errors:
        problems.append(f"{len(errors)} errors, first: {errors[0].strip()}")

    edges = {}
    checks = None
    for line in lines:
        if line.startswith("SRAM_EDGES"):
            match = EDGES.match(line)
            if not match or match.group(1) != name:
                problems.append(f"unparsed: {line}")
                continue
            edges[int(match.group(2))] = tuple(int(match.group(k)) for k in (3, 4, 5))
        elif line.startswith("SRAM_CHECKS"):
            match = CHECKS.match(line)
            if not match or match.group(1) != name:
                problems.append(f"unparsed: {line}")
                continue
            checks = tuple(int(match.group(k)) for k in (2, 3, 4, 5))

    if sorted(edges) != list(range(SRAMS)):
        problems.append(f"edge counts for SRAMs {sorted(edges)}, not 0 to {SRAMS - 1}")
    elif len({cycles for _, cycles, _ in edges.values()}) != 1:
        problems.append("SRAMs disagree on the run's cycles")
    if checks is None:
        problems.append("no SRAM_CHECKS line")
    else:
        failures, clock_checks, read_checks, header_loads = checks
        if failures != 0:
            problems.append(f"{failures} failed checks")
        if clock_checks == 0 or read_checks == 0 or header_loads == 0:
            problems.append(f"vacuous: {clock_checks} clock checks, {read_checks} read checks, {header_loads} header loads")
    return problems, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="file of run names, one a line")
    parser.add_argument("--logs", required=True, help="folder of NAME.log and status.txt")
    parser.add_argument("--out", help="edge table to write when every run passes")
    parser.add_argument("--made-by", default="make lp-clock-checks")
    args = parser.parse_args()

    with open(args.runs) as handle:
        names = [line.strip() for line in handle if line.strip()]
    statuses = {}
    status_path = os.path.join(args.logs, "status.txt")
    if os.path.isfile(status_path):
        with open(status_path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[1].isdigit():
                    statuses[fields[0]] = int(fields[1])

    failed = 0
    table = []
    for name in names:
        problems, edges = judge(name, os.path.join(args.logs, name + ".log"), statuses.get(name))
        if problems:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(problems))
            continue
        print(f"PASS {name}")
        for sram in range(SRAMS):
            enabled, cycles, unknown = edges[sram]
            table.append((name, sram, enabled, cycles, unknown))

    if not names:
        print("CLOCK CHECKS FAIL: no runs listed")
        return 1
    if failed:
        print(f"CLOCK CHECKS FAIL: {failed} of {len(names)} runs")
        return 1

    header = "run\tsram\tinstance\tenabled\tcycles\tunknown\tenabled_pct"
    rows = []
    for name, sram, enabled, cycles, unknown in table:
        instance = f"u_line_buffer.u_sram_{sram // 3}_{sram % 3}"
        rows.append(f"{name}\t{sram}\t{instance}\t{enabled}\t{cycles}\t{unknown}\t{100.0 * enabled / cycles:.1f}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# made by {args.made_by}: clock edges at each SRAM (cycles with its chip enable high) "
                         "and clock cycles of the whole run, which is the power check's window\n")
            handle.write(header + "\n")
            handle.write("\n".join(rows) + "\n")
    for name in names:
        mine = [row for row in table if row[0] == name]
        enabled = sum(row[2] for row in mine)
        cycles = mine[0][3]
        print(f"{name:34s} cycles {cycles:6d}  SRAM edges {enabled:7d} of {SRAMS * cycles:7d} "
              f"({100.0 * enabled / (SRAMS * cycles):.1f}%)")
    print(f"CLOCK CHECKS PASS: {len(names)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
