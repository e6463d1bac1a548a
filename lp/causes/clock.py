#!/usr/bin/env python3
"""Clock arrival of two layouts by group of sinks, held against the sink list of each sign-off run."""
import argparse
import collections
import csv
import math
import os
import re
import statistics
import sys

import layout


def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            sinks[row["sink"].replace("\\", "")] = row
    if not sinks:
        raise ValueError(f"{path}: no sinks")
    return sinks


def read_signoff(path):
    """Register latencies in sign-off's timing facts (sink rows, ns), in ps."""
    latencies = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                latencies[fields[2]] = float(fields[3]) * 1000.0
    if not latencies:
        raise ValueError(f"{path}: no sink rows")
    return latencies


def group_of(name, row):
    if name.endswith(".u_ram/clk"):
        return "SRAM clock pins"
    unit = layout.unit_of(name) or "top"
    gated = row["gate"] != "-"
    if unit == "u_config" and gated:
        frame = re.search(r"g_frame\[(\d)\]", name)
        if frame:
            return f"u_config frame table {frame.group(1)}"
        return "u_config gated, other"
    return unit + (" gated" if gated else " ungated")


def correlation(xs, ys):
    mean_x = statistics.mean(xs)
    mean_y = statistics.mean(ys)
    product = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    spread = math.sqrt(sum((x - mean_x) ** 2 for x in xs) * sum((y - mean_y) ** 2 for y in ys))
    slope = product / sum((x - mean_x) ** 2 for x in xs)
    return product / spread, slope


class Clock:
    def __init__(self, name, sinks_path, gates_path, facts_path, tolerance):
        self.name = name
        self.sinks = read_sinks(sinks_path)
        self.gates = {row["gate"].replace("\\", ""): row for row in csv.DictReader(open(gates_path), delimiter="\t")}
        self.registers = {name: row for name, row in self.sinks.items() if not name.endswith(".u_ram/clk")}
        arrivals = [float(row["arrival_ps"]) for row in self.registers.values()]
        self.mean = statistics.mean(arrivals)
        self.early = min(self.registers, key=lambda name: float(self.registers[name]["arrival_ps"]))
        self.late = max(self.registers, key=lambda name: float(self.registers[name]["arrival_ps"]))
        # Skew counts registers alone, as sign-off's does, so the SRAM clock pins stay out of it
        self.skew = max(arrivals) - min(arrivals)
        signoff = read_signoff(facts_path)
        missing = [name for name in signoff if name not in self.registers]
        if missing:
            raise ValueError(f"{name}: sign-off's sink {missing[0]} is not in {sinks_path}")
        self.deviation = max(abs(float(self.registers[name]["arrival_ps"]) - value) for name, value in signoff.items())
        self.signoff_skew = max(signoff.values()) - min(signoff.values())
        self.signoff_mean = statistics.mean(signoff.values())
        if len(signoff) != len(self.registers):
            raise ValueError(f"{name}: {len(self.registers)} registers here, {len(signoff)} in sign-off's list")
        self.tolerance = tolerance

    def offset(self, name):
        return float(self.sinks[name]["arrival_ps"]) - self.mean

    def groups(self):
        found = collections.defaultdict(list)
        for name, row in self.sinks.items():
            found[group_of(name, row)].append(name)
            if row["port"] == "1":
                found["registers at the ports"].append(name)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", nargs=4, metavar=("NAME", "SINKS", "GATES", "SIGNOFF_FACTS"),
                        required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference from sign-off (ps)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.layout) != 2:
        raise SystemExit("give two layouts, the reference first")
    clocks = [Clock(*values, args.tolerance) for values in args.layout]
    os.makedirs(args.out, exist_ok=True)
    text = []
    failures = []

    rows = []
    for clock in clocks:
        arrivals = [float(row["arrival_ps"]) for row in clock.registers.values()]
        wires = [float(row["wire_um"]) for row in clock.registers.values()]
        depths = [int(row["depth"]) for row in clock.registers.values()]
        fit, slope = correlation(wires, arrivals)
        rows.append([clock.name, len(clock.registers), f"{clock.mean:.1f}", f"{clock.skew:.1f}",
                     f"{clock.signoff_mean:.1f}", f"{clock.signoff_skew:.1f}", f"{clock.deviation:.2f}",
                     f"{min(depths)}-{max(depths)}", f"{statistics.mean(wires):.0f}",
                     f"{min(wires):.0f}-{max(wires):.0f}", f"{fit:.2f}", f"{slope:.3f}"])
        if clock.deviation > clock.tolerance:
            failures.append(f"{clock.name}: arrivals differ from sign-off's by up to {clock.deviation:.2f} ps "
                            f"(tolerance {clock.tolerance} ps)")
    header = ["layout", "registers", "mean (ps)", "skew (ps)", "sign-off mean", "sign-off skew",
              "largest difference", "cells on the way", "way (um)", "way range (um)", "r(arrival, way)",
              "ps per um of way"]
    layout.write_table(os.path.join(args.out, "clock_summary.tsv"), header, rows)
    text.append("Clock arrival at the registers, slow corner, midway between early and late as sign-off takes it. "
                "The way is the Manhattan length from the clock port through every cell of the tree to the "
                "register.\n\n" + layout.format_table(header, rows))

    rows = []
    for clock in clocks:
        for label, name in (("earliest", clock.early), ("latest", clock.late)):
            row = clock.sinks[name]
            rows.append([clock.name, label, name, f"{clock.offset(name):+.1f}", row["depth"], row["gate"],
                         row["leaf"], f"{float(row['wire_um']):.0f}", f"({float(row['x_um']):.0f}, {float(row['y_um']):.0f})"])
    header = ["layout", "end", "register", "from mean (ps)", "cells", "clock gate", "leaf cell", "way (um)", "at (um)"]
    layout.write_table(os.path.join(args.out, "clock_ends.tsv"), header, rows)
    text.append("Earliest and latest registers\n\n" + layout.format_table(header, rows))

    groups = [clock.groups() for clock in clocks]
    names = sorted(set(groups[0]) | set(groups[1]),
                   key=lambda group: statistics.mean(clocks[1].offset(name) for name in groups[1][group])
                   if group in groups[1] else 0.0)
    rows = []
    for group in names:
        row = [group]
        for clock, found in zip(clocks, groups):
            members = found.get(group, [])
            if not members:
                row += ["-", "-", "-", "-", "-"]
                continue
            offsets = [clock.offset(name) for name in members]
            ys = [float(clock.sinks[name]["y_um"]) for name in members]
            wires = [float(clock.sinks[name]["wire_um"]) for name in members]
            row += [len(members), f"{min(offsets):+.1f}", f"{statistics.mean(offsets):+.1f}", f"{max(offsets):+.1f}",
                    f"{min(ys):.0f}-{max(ys):.0f} / {statistics.mean(wires):.0f}"]
        rows.append(row)
    header = ["group"] + [f"{column} {clock.name}" for clock in clocks
                          for column in ("sinks", "earliest", "mean", "latest", "y (um) / way (um)")]
    layout.write_table(os.path.join(args.out, "clock_groups.tsv"), header, rows)
    text.append("Arrival by group of sinks, from the mean arrival at the registers (ps), with the height range of "
                "the group and its mean way from the clock port\n\n" + layout.format_table(header, rows))

    rows = []
    for clock in clocks:
        by_gate = collections.defaultdict(list)
        for name, row in clock.registers.items():
            if row["gate"] != "-":
                by_gate[row["gate"].replace("\\", "")].append(name)
        spreads = []
        for gate, members in by_gate.items():
            offsets = [clock.offset(name) for name in members]
            ys = [float(clock.sinks[name]["y_um"]) for name in members]
            spreads.append((max(offsets) - min(offsets), gate, len(members), statistics.mean(offsets),
                            float(clock.gates[gate]["arrival_ps"]) - clock.mean, max(ys) - min(ys)))
        spreads.sort(reverse=True)
        for spread, gate, count, mean, at_gate, height in spreads[:6]:
            rows.append([clock.name, gate, count, f"{at_gate:+.1f}", f"{mean:+.1f}", f"{spread:.1f}", f"{height:.0f}"])
    header = ["layout", "clock gate", "registers", "gate input (ps)", "registers' mean (ps)", "spread (ps)",
              "registers' height range (um)"]
    layout.write_table(os.path.join(args.out, "clock_gates.tsv"), header, rows)
    text.append("Clock gates whose registers spread most, times from the mean arrival at the registers\n\n"
                + layout.format_table(header, rows))

    with open(os.path.join(args.out, "clock.txt"), "w") as out:
        out.write("\n\n\n".join(text) + "\n")
    print("\n\n".join(text))
    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
