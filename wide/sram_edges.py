#!/usr/bin/env python3
"""Enabled cycles and clock edges of every SRAM, counted from the activity of sign-off power runs."""

import argparse
import json
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SRAM_MACRO = re.compile(r"^u_line_buffer\.u_sram_(\d+)(?:_(\d+))?\.u_ram$")
PERIOD = re.compile(r"runs clk at ([\d.]+) ns")
HEADER = ["level", "run", "sram", "instance", "enabled", "clock_edges", "cycles", "window_ns", "enabled_pct"]


def fail(message):
    sys.exit(f"SRAM EDGES FAIL: {message}")


# The activity gives six significant digits, so a count of 20,000 can be 0.1 off
def whole(value, where):
    count = round(value)
    if abs(value - count) > 0.05 + 1e-5 * abs(value):
        fail(f"{where}: {value:.3f} is not a whole count, so the activity does not cover the run")
    return count


def read_report(path):
    try:
        power = json.loads(path.read_text())["checks"]["power"]
        window_ns = float(power["figures"]["workload_ns"]["value"])
        texts = {item["name"]: item["text"] for item in power["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power check with its window ({error})")
    run = re.match(r"^[\d.]+ mW on the run (.+), mode \S+, corner \S+$", texts.get("total", ""))
    period = PERIOD.search(texts.get("period/clk", ""))
    if not run or not period:
        fail(f"{path}: no run name or clock period in the power check's items")
    return run.group(1), window_ns, float(period.group(1))


def read_activity(path):
    activity = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for line_number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path} line {line_number}: unparsed line: {line[:100]}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path} line {line_number}: unparsed numbers: {line[:100]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def count(label, folder):
    top = folder.parent if folder.name == "power" else folder
    run, window_ns, period_ns = read_report(top / "report.json")
    activity = read_activity(top / "activity" / "activity.tcl")
    cycles = round(window_ns / period_ns)
    if "clk" not in activity:
        fail(f"{top}: no activity of the clock port")

    # The clock port's toggles must give the same cycles, or the period read from the report is not the run's
    port_cycles = activity["clk"][0] * window_ns * 1e-9 / 2
    if abs(port_cycles - cycles) > 0.001 * cycles:
        fail(f"{top}: {port_cycles:.1f} clock cycles at the port against {cycles} in the window")

    macros = {}
    for name in activity:
        pin = name.rsplit(".", 1)
        match = SRAM_MACRO.match(pin[0]) if len(pin) == 2 and pin[1] == "ce_in" else None
        if match:
            k = int(match.group(1)) if match.group(2) is None else 3 * int(match.group(1)) + int(match.group(2))
            macros[k] = pin[0]
    if not macros or sorted(macros) != list(range(len(macros))):
        fail(f"{top}: SRAMs {sorted(macros)} in the activity, not 0 to N - 1")

    rows = []
    for k in range(len(macros)):
        macro = macros[k]
        if f"{macro}.clk" not in activity:
            fail(f"{top}: no activity at {macro}.clk")
        enabled = whole(activity[f"{macro}.ce_in"][1] * window_ns / period_ns, f"{macro}.ce_in high cycles")
        edges = whole(activity[f"{macro}.clk"][0] * window_ns * 1e-9 / 2, f"{macro}.clk rising edges")
        rows.append([label, run, k, macro, enabled, edges, cycles, f"{window_ns:.4f}", f"{100.0 * enabled / cycles:.1f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", metavar="LABEL=FOLDER", help="a sign-off output folder, labelled by level")
    parser.add_argument("--out", required=True, help="TSV of the counts")
    args = parser.parse_args()

    table = []
    for argument in args.folders:
        label, _, path = argument.rpartition("=")
        if not label:
            fail(f"{argument} has no label")
        table += count(label, Path(path))

    # An edge without an enable means a gate left open; an enable without an edge, a gate that never opened
    mismatched = [row for row in table if row[4] != row[5]]
    for row in mismatched:
        print(f"FAIL {row[0]} {row[1]} {row[3]}: {row[4]} enabled cycles, {row[5]} clock edges")
    if mismatched:
        fail(f"{len(mismatched)} SRAMs clocked in other cycles than enabled")

    with open(args.out, "w") as out:
        out.write("\t".join(HEADER) + "\n")
        for row in table:
            out.write("\t".join(map(str, row)) + "\n")
    for label, run in dict.fromkeys((row[0], row[1]) for row in table):
        mine = [row for row in table if (row[0], row[1]) == (label, run)]
        enabled = sum(row[4] for row in mine)
        print(f"{label:12s} {run:28s} cycles {mine[0][6]:6d}  {len(mine)} SRAMs enabled {enabled:7d} "
              f"of {len(mine) * mine[0][6]:7d} ({100.0 * enabled / (len(mine) * mine[0][6]):.1f}%)")
    print(f"SRAM EDGES PASS: {len(table)} SRAMs")


if __name__ == "__main__":
    main()
