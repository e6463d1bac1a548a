#!/usr/bin/env python3
"""Power targets of the wide-memory derivative against release 3.1, from the TSVs of lp/power_tables.py."""

import argparse
import csv
import re
import sys
from pathlib import Path

# Ceilings of the specification (The wide-memory derivative, Power), in mW
CEILINGS = {"sustained": 45.0, "sensor": 40.0}
RUN_NAMES = {"sustained": "sustained run", "sensor": "sensor-rate run"}


def fail(message):
    sys.exit(f"POWER TARGETS FAIL: {message}")


def read_tidy(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(str(error))
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["run", "table", "row", "quantity", "value"]:
            fail(f"{path} has no table header")
        for line in reader:
            if len(line) != 5:
                fail(f"{path}: unparsed line {line}")
            rows[tuple(line[:4])] = line[4]
    return rows


def value(rows, path, *key):
    if key not in rows:
        fail(f"{path} has no {' / '.join(key)}")
    try:
        return float(rows[key])
    except ValueError:
        fail(f"{path}: {' / '.join(key)} is not a number")


def read_edges(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(str(error))
    edges = {}
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"level", "run", "sram", "enabled", "cycles", "window_ns"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path}: header lacks one of {' '.join(sorted(needed))}")
        for line in reader:
            try:
                entry = (int(line["sram"]), int(line["enabled"]), int(line["cycles"]), float(line["window_ns"]))
            except (TypeError, ValueError):
                fail(f"{path}: unparsed line {line}")
            edges.setdefault((line["level"], line["run"]), []).append(entry)
    return edges


def clock_energy(path):
    """Internal energy of the clock pin per cycle (rise plus fall, pJ) and the leakage (uW) of an SRAM view."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(str(error))
    if 'voltage_unit : "1V"' not in text or "capacitive_load_unit (1,pf)" not in text \
            or 'leakage_power_unit : "1uW"' not in text:
        fail(f"{path}: units are not 1 V, 1 pF and 1 uW, so the energy is not in pJ")
    start = text.find("pin(clk)")
    if start < 0:
        fail(f"{path}: no clock pin")
    depth, end = 0, None
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            end = index
            break
    block = text[start:end]
    energies = []
    for edge in ("rise_power", "fall_power"):
        match = re.search(edge + r"\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
        if not match:
            fail(f"{path}: no {edge} on the clock pin")
        values = {float(number) for number in match.group(1).split(",")}
        if len(values) != 1:
            fail(f"{path}: the clock pin's {edge} depends on the slew ({sorted(values)})")
        energies.append(values.pop())
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.MULTILINE)
    if not leakage:
        fail(f"{path}: no cell leakage")
    return energies, float(leakage.group(1))


def table(title, header, rows):
    text = [[f"{cell:.3f}" if isinstance(cell, float) else str(cell) for cell in row] for row in rows]
    widths = [max(len(header[column]), *(len(line[column]) for line in text)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    for line in [header, None] + text + [None]:
        if line is None:
            print(rule)
            continue
        print("  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                        for column, cell in enumerate(line)).rstrip())
    print()


class Level:
    """One level's figures on one run, from the tidy TSV of the power tables."""

    def __init__(self, rows, path, label):
        self.label = label
        self.total = value(rows, path, label, "totals", "total", "mW")
        self.macro = value(rows, path, label, "totals", "macro", "mW")
        self.allowance = value(rows, path, label, "totals", "macro allowance outside the instances", "mW")
        self.clock = value(rows, path, label, "totals", "clock", "mW")
        self.sequential = value(rows, path, label, "totals", "sequential", "mW")
        self.combinational = value(rows, path, label, "totals", "combinational", "mW")
        self.views = value(rows, path, label, "units", "SRAM macros", "total_mW")
        names = sorted({key[2] for key in rows if key[:2] == (label, "srams")})
        if not names:
            fail(f"{path} has no SRAM rows for {label}")
        self.srams = [(name, value(rows, path, label, "srams", name, "macro_internal"),
                       value(rows, path, label, "srams", name, "sum")) for name in names]
        self.sram_rows = sum(row[2] for row in self.srams)
        self.internal = sum(row[1] for row in self.srams)
        self.logic = self.total - self.allowance - self.sram_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sustained", required=True, help="power tables' TSV of the sustained run")
    parser.add_argument("--sensor", required=True, help="power tables' TSV of the sensor-rate run")
    parser.add_argument("--edges", required=True, help="TSV of wide/sram_edges.py for both levels and runs")
    parser.add_argument("--base-lib", required=True, help="Liberty view of the base's SRAM")
    parser.add_argument("--lib", required=True, help="Liberty view of the derivative's SRAM")
    parser.add_argument("base", help="label of release 3.1 in the TSVs")
    parser.add_argument("label", help="label of the derivative in the TSVs")
    args = parser.parse_args()

    edges = read_edges(args.edges)
    views = {}
    for level, path in ((args.base, args.base_lib), (args.label, args.lib)):
        (rise, fall), leakage = clock_energy(path)
        views[level] = rise + fall
        print(f"{level}: {Path(path).name} charges {rise:.3f} pJ at each rising and {fall:.3f} pJ at each "
              f"falling edge of its clock pin, {rise + fall:.3f} pJ a cycle, and leaks {leakage:.1f} uW")
    if views[args.base] == views[args.label]:
        print("Both views charge one clock cycle the same, so a 256 x 256 access costs what a 2048 x 39 access costs")
    print()

    results = []
    for run, path in (("sustained", args.sustained), ("sensor", args.sensor)):
        rows = read_tidy(path)
        base, wide = Level(rows, path, args.base), Level(rows, path, args.label)
        workload = rows.get((args.label, "runs", args.label, "workload"), "")
        if rows.get((args.base, "runs", args.base, "workload")) != workload:
            fail(f"{path}: the two levels ran different workloads")

        groups = [
            ("SRAM views", base.views, wide.views),
            ("allowance for the SRAMs", base.allowance, wide.allowance),
            ("clock tree, SRAM gates and chains", base.clock, wide.clock),
            ("registers", base.sequential, wide.sequential),
            ("logic", base.combinational, wide.combinational),
            ("total", base.total, wide.total),
            ("SRAM rows (views, gates, chains)", base.sram_rows, wide.sram_rows),
            ("total without allowance and SRAM rows", base.logic, wide.logic),
            ("total without the macro group", base.total - base.macro, wide.total - wide.macro),
        ]
        table(f"Power by group, {RUN_NAMES[run]} {workload} (mW)", ["group", args.base, args.label, "difference"],
              [[name, before, after, after - before] for name, before, after in groups])

        # Each SRAM's enabled cycles against its row, and the energy that the view charged for each
        rates = {}
        for level in (base, wide):
            counts = sorted(edges.get((level.label, workload), []))
            if [entry[0] for entry in counts] != list(range(len(level.srams))):
                fail(f"{args.edges}: {len(counts)} SRAMs of {level.label} on {workload}, "
                     f"{len(level.srams)} in the power tables")
            rows_out = []
            for (k, enabled, cycles, window_ns), (name, internal, row_sum) in zip(counts, level.srams):
                energy = internal * 1e-3 * window_ns * 1e-9 / enabled * 1e12 if enabled else 0.0
                rows_out.append([k, name, enabled, cycles, 100.0 * enabled / cycles, internal, row_sum, energy])
            enabled = sum(row[2] for row in rows_out)
            window_ns = counts[0][3]
            rates[level.label] = (enabled, window_ns)
            energy = level.internal * 1e-3 * window_ns * 1e-9 / enabled * 1e12
            rows_out.append(["all", "", enabled, counts[0][2] * len(counts), 100.0 * enabled / (counts[0][2] * len(counts)),
                             level.internal, level.sram_rows, energy])
            table(f"SRAM enabled cycles and rows, {level.label}, {RUN_NAMES[run]} (mW, pJ)",
                  ["k", "SRAM", "enabled", "cycles", "enabled %", "view internal", "row sum", "pJ per enabled cycle"],
                  rows_out)

        # The factor at which the saving vanishes: each access of the derivative costs x times a base access
        saving = base.total - wide.total
        base_energy = base.internal * 1e-3 * rates[base.label][1] * 1e-9 / rates[base.label][0]
        access_mw = wide.internal
        accesses_per_s = rates[wide.label][0] / (rates[wide.label][1] * 1e-9)
        factor = (saving * 1e-3 + access_mw * 1e-3) / (accesses_per_s * base_energy)
        allowance_gap = base.allowance - wide.allowance
        factor_views = ((saving - allowance_gap) * 1e-3 + access_mw * 1e-3) / (accesses_per_s * base_energy)
        print(f"{RUN_NAMES[run]}: the derivative saves {saving:.2f} mW with {accesses_per_s / 1e6:.1f} M accesses/s "
              f"(views {access_mw:.2f} mW), so the saving vanishes when a 256 x 256 access costs {factor:.2f} times "
              f"a 2048 x 39 access ({base_energy * 1e12:.3f} pJ), or {factor_views:.2f} times without the "
              f"{allowance_gap:.1f} mW of allowance of the ninth SRAM")
        print()

        ceiling = CEILINGS[run]
        results.append((wide.total <= ceiling,
                        f"{RUN_NAMES[run]}: {wide.total:.2f} mW, at most {ceiling:.1f} mW "
                        f"({args.base}: {base.total:.2f} mW)"))

    for passed, text in results:
        print(("PASS " if passed else "FAIL ") + text)
    if all(passed for passed, _ in results):
        print("POWER TARGETS PASS")
    else:
        print("POWER TARGETS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
