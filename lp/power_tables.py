#!/usr/bin/env python3
"""Power tables of one or more sign-off power folders: totals by group, power by unit and the SRAM clock rows."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
EDGE_HEADER = ["run", "sram", "enabled", "cycles"]
# The banks with three row slots name SRAM k by its slot and phase (u_sram_1_2 is k = 5), the wide bank by k
SRAM_MACRO = re.compile(r"^u_line_buffer\.u_sram_(\d+)(?:_(\d+))?\.u_ram$")

# Figures of sign-off's power check, in the order of the totals table
GROUPS = [
    ("total", "power_mw"),
    ("macro", "macro_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("pad", "pad_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]

LOG_LINES = [
    re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] "),
    re.compile(r"^PINS \d+$"),
    re.compile(r"^SCRIPT FINISHED$"),
]


def fail(message):
    sys.exit(f"power tables: {message}")


def read_lines(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(str(error))
    if text and not text.endswith("\n"):
        fail(f"{path}: last line cut short")
    return text.splitlines()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        fail(f"{path}: header is not {' '.join(INSTANCE_HEADER)}")
    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_HEADER):
            fail(f"{where}: {len(fields)} fields, expected {len(INSTANCE_HEADER)}: {line[:80]}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            fail(f"{where}: no instance or cell name")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        # A line cut inside a number still parses, but its total no longer adds up
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-5, abs_tol=1e-12):
            fail(f"{where}: total {total} is not internal + switching + leakage")
        if name in instances:
            fail(f"{where}: {name} given twice")
        instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_log(path):
    finished = False
    for line_number, line in enumerate(read_lines(path), 1):
        if not any(pattern.match(line) for pattern in LOG_LINES):
            fail(f"{path} line {line_number}: unparsed line: {line[:100]}")
        finished |= line == "SCRIPT FINISHED"
    if not finished:
        fail(f"{path}: the power script did not finish")


def read_figures(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    figures = report.get("checks", {}).get("power", {}).get("figures")
    if not figures:
        fail(f"{path}: no figures of the power check")
    items = report["checks"]["power"].get("items", [])
    total = [item.get("text", "") for item in items if item.get("name") == "total"]
    run = re.match(r"^[\d.]+ mW on the run (.+), mode (\S+), corner (\S+)$", total[0]) if total else None
    if not run:
        fail(f"{path}: no total item naming the power check's run")
    values = {"run": run.group(1), "mode": run.group(2), "corner": run.group(3)}
    for _, key in GROUPS:
        if key not in figures or not isinstance(figures[key].get("value"), (int, float)):
            fail(f"{path}: no figure {key}")
        values[key] = float(figures[key]["value"])
    return values


def read_edges(path, workload, sram_count):
    """Enabled edges and cycles of each SRAM in one run of an edge table; comment lines start with #."""
    lines = [line for line in read_lines(path) if not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    if not set(EDGE_HEADER) <= set(header):
        fail(f"{path}: header lacks one of {' '.join(EDGE_HEADER)}")
    column = {name: header.index(name) for name in EDGE_HEADER}
    edges = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields[column[name]].isdigit() for name in EDGE_HEADER[1:]):
            fail(f"{path} row {line_number}: unparsed line: {line[:80]}")
        run = fields[column["run"]]
        sram, enabled, cycles = (int(fields[column[name]]) for name in EDGE_HEADER[1:])
        if sram >= sram_count or cycles == 0 or enabled > cycles:
            fail(f"{path} row {line_number}: SRAM {sram} with {enabled} enabled of {cycles} cycles")
        if (run, sram) in edges:
            fail(f"{path} row {line_number}: SRAM {sram} of run {run} given twice")
        edges[run, sram] = (enabled, cycles)
    runs = sorted({run for run, _ in edges})
    if workload is None:
        if len(runs) != 1:
            fail(f"{path} holds the runs {' '.join(runs)}: choose one with --workload")
        workload = runs[0]
    if workload not in runs:
        fail(f"{path} has no run {workload}")
    missing = [sram for sram in range(sram_count) if (workload, sram) not in edges]
    if missing:
        fail(f"{path}: run {workload} has no counts for SRAM {' '.join(map(str, missing))}")
    return workload, [edges[workload, sram] for sram in range(sram_count)]


# Units
# Hierarchical names give their first level, except the SRAM macros and their clock gates. The flat names
# at the top come from synthesis, the clock tree stage, repair and the spare plan.
TOP_UNITS = [
    (re.compile(r"^sram_clock_(trim_)?\d+_\d+$"), "SRAM clock chains"),
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(rebuffer|load_slew|max_cap|max_length|split|wire)\d+$"), "repair buffers"),
    (re.compile(r"^(TAP|FILLER|PHY|DECAP)"), "taps and fill"),
]


def unit_of(name):
    if SRAM_MACRO.match(name):
        return "SRAM macros"
    if re.match(r"^u_line_buffer\.g_sram_clock\[\d+\]\.", name):
        return "SRAM clock gates"
    if "." in name:
        return name.split(".", 1)[0]
    for pattern, unit in TOP_UNITS:
        if pattern.match(name):
            return unit
    return "flat logic at the top"


def sram_macros(instances):
    macros = {}
    for name in instances:
        match = SRAM_MACRO.match(name)
        if match:
            k = int(match.group(1)) if match.group(2) is None else 3 * int(match.group(1)) + int(match.group(2))
            if k in macros:
                fail(f"SRAMs {macros[k]} and {name} share the index {k}")
            macros[k] = name
    if not macros:
        fail("no SRAM macro among the instances")
    missing = [k for k in range(max(macros) + 1) if k not in macros]
    if missing:
        fail(f"no SRAM {' '.join(map(str, missing))} among the instances")
    return [macros[k] for k in range(len(macros))]


def sram_rows(instances):
    rows = []
    for k, macro in enumerate(sram_macros(instances)):
        gate = [values for name, values in instances.items()
                if name.startswith(f"u_line_buffer.g_sram_clock[{k}].")]
        chain = [values for name, values in instances.items()
                 if re.match(rf"^sram_clock_(trim_)?{k}_\d+$", name)]
        gate_mw = sum(values[4] for values in gate) * 1e3 if gate else None
        chain_mw = sum(values[4] for values in chain) * 1e3
        macro_mw = instances[macro][4] * 1e3
        rows.append({"k": k, "sram": macro.split(".")[1], "macro_internal": instances[macro][1] * 1e3,
                     "macro": macro_mw, "gate": gate_mw, "chain_cells": len(chain), "chain": chain_mw,
                     "sum": macro_mw + (gate_mw or 0.0) + chain_mw})
    return rows


class Run:
    def __init__(self, argument):
        label, _, path = argument.rpartition("=")
        folder = Path(path)
        if (folder / "power").is_dir():
            folder = folder / "power"
        self.folder = folder
        self.label = label or folder.resolve().parent.name
        for needed in ("instances.tsv", "power.log"):
            if not (folder / needed).is_file():
                fail(f"no {needed} in {folder}")
        report = folder.parent / "report.json"
        if not report.is_file():
            fail(f"no report.json beside {folder}")
        read_log(folder / "power.log")
        self.instances = read_instances(folder / "instances.tsv")
        self.figures = read_figures(report)

        sums = [sum(values[index] for values in self.instances.values()) * 1e3 for index in (1, 2, 3, 4)]
        self.instance_mw = dict(zip(("internal", "switching", "leakage", "total"), sums))
        for group, key in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                           ("leakage", "leakage_power_mw")):
            if not math.isclose(self.instance_mw[group], self.figures[key], rel_tol=1e-6, abs_tol=1e-9):
                fail(f"{folder}: {group} power of the instances, {self.instance_mw[group]:.6f} mW, is not the "
                     f"report's {self.figures[key]:.6f} mW")

        self.units = {}
        for name, (_, internal, switching, leakage, total) in self.instances.items():
            unit = self.units.setdefault(unit_of(name), [0, 0.0, 0.0, 0.0, 0.0])
            unit[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), 1):
                unit[index] += value * 1e3
        self.srams = sram_rows(self.instances)


# Output
def simple_table(title, header, rows):
    text = [[cell(value) for value in row] for row in rows]
    widths = [max(len(header[column]), *(len(line[column]) for line in text)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def joined(line):
        return "  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                         for column, value in enumerate(line)).rstrip()

    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print(joined(header))
    print(rule)
    for line in text:
        print(joined(line))
    print(rule)
    print()


def cell(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


class Tidy:
    def __init__(self):
        self.rows = []

    def add(self, run, table, row, quantity, value):
        self.rows.append((run, table, str(row), quantity, "" if value is None else
                          (f"{value:.6g}" if isinstance(value, float) else str(value))))

    def write(self, path):
        with open(path, "w") as out:
            out.write("run\ttable\trow\tquantity\tvalue\n")
            for row in self.rows:
                out.write("\t".join(row) + "\n")


def runs_table(runs, tidy):
    rows = []
    for run in runs:
        rows.append([run.label, str(run.folder), run.figures["run"], run.figures["mode"], run.figures["corner"]])
        for quantity, value in zip(("folder", "workload", "mode", "corner"), rows[-1][1:]):
            tidy.add(run.label, "runs", run.label, quantity, value)
    simple_table("Power runs", ["label", "power folder", "workload", "mode", "corner"], rows)


def totals_table(runs, tidy):
    rows = []
    for group, key in GROUPS:
        rows.append([group] + [run.figures[key] for run in runs])
    rows.append(["instances, summed"] + [run.instance_mw["total"] for run in runs])
    rows.append(["macro allowance outside the instances"]
                + [run.figures["power_mw"] - run.instance_mw["total"] for run in runs])
    for row in rows:
        for run, value in zip(runs, row[1:]):
            tidy.add(run.label, "totals", row[0], "mW", value)
    simple_table("Totals by group (mW)", ["group"] + [run.label for run in runs], rows)


def units_table(run, tidy):
    rows = []
    total = run.instance_mw["total"]
    for unit, (count, internal, switching, leakage, power) in sorted(run.units.items(), key=lambda item: -item[1][4]):
        rows.append([unit, count, internal, switching, leakage, power, 100.0 * power / total])
        for quantity, value in zip(("cells", "internal_mW", "switching_mW", "leakage_mW", "total_mW"),
                                   (count, internal, switching, leakage, power)):
            tidy.add(run.label, "units", unit, quantity, value)
    rows.append(["all instances", sum(row[1] for row in rows), run.instance_mw["internal"],
                 run.instance_mw["switching"], run.instance_mw["leakage"], total, 100.0])
    simple_table(f"Power by unit, {run.label} (mW)",
                 ["unit", "cells", "internal", "switching", "leakage", "total", "share %"], rows)


def sram_table(run, edges, clock_mw, tidy):
    share = [enabled / cycles for enabled, cycles in edges] if edges else None
    header = ["k", "SRAM", "macro internal", "macro", "gate", "chain cells", "chain", "sum"]
    if share:
        header += ["enabled", "cycles", "enabled share", "idle saving"]
    rows = []
    for k, entry in enumerate(run.srams):
        row = [k, entry["sram"], entry["macro_internal"], entry["macro"], entry["gate"], entry["chain_cells"],
               entry["chain"], entry["sum"]]
        if share:
            enabled, cycles = edges[k]
            row += [enabled, cycles, share[k], clock_mw * (1.0 - share[k])]
        rows.append(row)
        for quantity, value in zip(header[2:], row[2:]):
            tidy.add(run.label, "srams", entry["sram"], quantity.replace(" ", "_"), value)
    total = ["all", "", sum(row[2] for row in rows), sum(row[3] for row in rows),
             None if run.srams[0]["gate"] is None else sum(row[4] for row in rows), sum(row[5] for row in rows),
             sum(row[6] for row in rows), sum(row[7] for row in rows)]
    if share:
        total += ["", "", sum(share) / len(share), sum(row[11] for row in rows)]
    rows.append(total)
    note = "" if run.srams[0]["gate"] is not None else ", no SRAM clock gates"
    simple_table(f"SRAM clock rows, {run.label} (mW{note})", header, rows)


def saving_table(before, after, edges, clock_mw, tidy):
    share = [enabled / cycles for enabled, cycles in edges] if edges else None
    header = ["k", "SRAM", f"sum {before.label}", f"sum {after.label}", "measured drop"]
    if share:
        header += ["enabled share", "predicted", "measured - predicted"]
    rows = []
    for k in range(len(before.srams)):
        drop = before.srams[k]["sum"] - after.srams[k]["sum"]
        row = [k, before.srams[k]["sram"], before.srams[k]["sum"], after.srams[k]["sum"], drop]
        if share:
            predicted = clock_mw * (1.0 - share[k])
            row += [share[k], predicted, drop - predicted]
        rows.append(row)
        for quantity, value in zip(header[4:], row[4:]):
            tidy.add(f"{before.label} to {after.label}", "saving", row[1], quantity.replace(" ", "_"), value)
    total = ["all", ""] + [sum(row[column] for row in rows) for column in (2, 3, 4)]
    if share:
        total += [sum(share) / len(share), sum(row[6] for row in rows), sum(row[7] for row in rows)]
    rows.append(total)
    block_drop = before.figures["power_mw"] - after.figures["power_mw"]
    rows.append(["block", "total", before.figures["power_mw"], after.figures["power_mw"], block_drop]
                + (["", "", ""] if share else []))
    tidy.add(f"{before.label} to {after.label}", "saving", "block", "measured_drop", block_drop)
    title = f"SRAM, gate and chain power, {before.label} to {after.label} (mW)"
    if share:
        title += f", predicted as {clock_mw} mW times the idle share"
    simple_table(title, header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", metavar="[LABEL=]FOLDER",
                        help="a power folder of sign-off, or its output folder; the label names the run")
    parser.add_argument("--edges", help="TSV of clock edges counted at each SRAM (columns run, sram, enabled, cycles)")
    parser.add_argument("--workload", help="the run of the edge table that the power folders ran")
    parser.add_argument("--clock-mw", type=float, default=2.86, help="SRAM clock power at every edge (mW)")
    parser.add_argument("--tsv", help="all tables as one TSV (run, table, row, quantity, value)")
    args = parser.parse_args()

    runs = [Run(argument) for argument in args.folders]
    labels = [run.label for run in runs]
    if len(set(labels)) != len(labels):
        fail(f"two runs share a label: {' '.join(labels)}")
    counts = sorted({len(run.srams) for run in runs})
    edges = None
    if args.edges:
        if len(counts) != 1:
            fail(f"one edge table for runs of {' and '.join(map(str, counts))} SRAMs")
        workload, edges = read_edges(Path(args.edges), args.workload, counts[0])
        print(f"Clock edges of run {workload} from {args.edges}")
        print()
    elif args.workload:
        fail("--workload needs --edges")

    tidy = Tidy()
    runs_table(runs, tidy)
    totals_table(runs, tidy)
    for run in runs:
        units_table(run, tidy)
        sram_table(run, edges, args.clock_mw, tidy)
    # SRAM by SRAM only between banks of one size
    for after in runs[1:]:
        if len(after.srams) == len(runs[0].srams):
            saving_table(runs[0], after, edges, args.clock_mw, tidy)
    if args.tsv:
        tidy.write(args.tsv)


if __name__ == "__main__":
    main()
