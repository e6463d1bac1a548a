#!/usr/bin/env python3
"""Clock arrival of two layouts by group of sinks, held against the sink list of each sign-off run."""
import argparse
import collections
import csv
import json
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


def read_report(path):
    """Sign-off's skew and port figures, and the port registers' distance from the mean at each corner of mode
    func, in ps."""
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "clock_skew_ns" not in figures or "port_skew_ns" not in figures:
        raise ValueError(f"{path}: no clock_skew_ns or port_skew_ns figure")
    corners = {}
    for item in report.get("checks", {}).get("clocks", {}).get("items", []):
        match = re.match(r"port_skew/func/(\w+)/core$", item["name"])
        if not match:
            continue
        value = re.match(r"([0-9.]+) ns", item["text"])
        if not value:
            raise ValueError(f"{path}: cannot read the item {item['name']}: {item['text']}")
        corners[match.group(1)] = float(value.group(1)) * 1000.0
    if "SS" not in corners:
        raise ValueError(f"{path}: no clocks item port_skew/func/SS/core")
    return figures["clock_skew_ns"] * 1000.0, figures["port_skew_ns"] * 1000.0, corners


def lane_of(sram):
    match = re.search(r"u_sram_(\d)_(\d)\.", sram)
    return 3 * int(match.group(1)) + int(match.group(2))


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
        self.gates = {}
        if gates_path:
            with open(gates_path) as handle:
                self.gates = {row["gate"].replace("\\", ""): row for row in csv.DictReader(handle, delimiter="\t")}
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

    def port_distance(self):
        ports = [name for name, row in self.registers.items() if row["port"] == "1"]
        if not ports:
            raise ValueError(f"{self.name}: no register at the ports")
        farthest = max(ports, key=lambda name: abs(self.offset(name)))
        return abs(self.offset(farthest)), farthest, len(ports)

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
    parser.add_argument("--report", action="append", nargs=2, metavar=("NAME", "REPORT"), default=[],
                        help="sign-off's report of a layout, whose skew and port figures are checked here")
    parser.add_argument("--corner", action="append", nargs=4, metavar=("NAME", "CORNER", "SINKS", "SIGNOFF_FACTS"),
                        default=[], help="the sinks of a layout at another corner, for the port figure")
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

    reports = dict(args.report)
    unknown = (set(reports) | {values[0] for values in args.corner}) - {clock.name for clock in clocks}
    if unknown:
        raise SystemExit(f"--report or --corner names no layout: {', '.join(sorted(unknown))}")
    rows = []
    for clock in clocks:
        at_corners = [("SS", clock)] + [(corner, Clock(name, sinks, None, facts, args.tolerance))
                                         for name, corner, sinks, facts in args.corner if name == clock.name]
        report = read_report(reports[clock.name]) if clock.name in reports else None
        distances = []
        for corner, timed in at_corners:
            distance, farthest, count = timed.port_distance()
            distances.append(distance)
            item = report[2].get(corner) if report else None
            difference = max(timed.deviation, abs(timed.skew - timed.signoff_skew),
                             abs(distance - item) if item is not None else 0.0)
            agree = difference <= clock.tolerance and (item is not None or not report)
            rows.append([clock.name, corner, f"{timed.skew:.1f}", f"{timed.signoff_skew:.1f}", count,
                         f"{distance:.1f}", f"{item:.1f}" if item is not None else "-", f"{difference:.2f}",
                         farthest, "agrees" if agree else "differs"])
            if not agree:
                failures.append(f"{clock.name} {corner}: skew {timed.skew:.1f} ps and port distance {distance:.1f} ps "
                                f"here, sign-off's differ by {difference:.2f} ps")
        if report:
            skew, port, _ = report
            difference = max(abs(skew - clock.skew), abs(port - max(distances)))
            agree = difference <= clock.tolerance
            rows.append([clock.name, "report", f"{clock.skew:.1f}", f"{skew:.1f}", "", f"{max(distances):.1f}",
                         f"{port:.1f}", f"{difference:.2f}", "skew at SS, port the largest of the corners",
                         "agrees" if agree else "differs"])
            if not agree:
                failures.append(f"{clock.name}: sign-off's skew and port figures {skew:.1f} and {port:.1f} ps, here "
                                f"{clock.skew:.1f} and {max(distances):.1f} ps")
    header = ["layout", "corner", "skew (ps)", "sign-off skew", "port registers", "port distance (ps)",
              "sign-off port", "largest difference", "farthest port register", "against sign-off"]
    layout.write_table(os.path.join(args.out, "clock_signoff.tsv"), header, rows)
    text.append("Skew and the port registers' largest distance from the mean arrival at the registers, mode func, "
                "against sign-off's sink list and clocks check at each corner, and against its report's figures "
                "(the port figure is the largest over the corners). The largest difference includes every "
                "register's arrival.\n\n" + layout.format_table(header, rows))

    rows = []
    srams = sorted({name for clock in clocks for name in clock.sinks if name.endswith(".u_ram/clk")})
    for sram in srams:
        row = [sram.split(".")[1], f"u_lane_{lane_of(sram)}"]
        for clock in clocks:
            operands = [name for name in clock.registers if name.startswith(f"u_lane_{lane_of(sram)}.operand_q")]
            if sram not in clock.sinks or not operands:
                raise ValueError(f"{clock.name}: no {sram} or no operand registers of u_lane_{lane_of(sram)}")
            lane = statistics.mean(clock.offset(name) for name in operands)
            pin = clock.offset(sram)
            row += [f"{pin:+.1f}", f"{lane:+.1f}", f"{pin - lane:+.1f}", clock.sinks[sram]["chain"]]
        rows.append(row)
    header = ["SRAM", "lane"] + [f"{column} {clock.name}" for clock in clocks
                                 for column in ("clock pin", "operands", "pin - operands", "chain cells")]
    layout.write_table(os.path.join(args.out, "clock_srams.tsv"), header, rows)
    text.append("SRAM clock pins against the mean arrival at their lane's operand registers, both from the mean "
                "arrival at the registers (ps)\n\n" + layout.format_table(header, rows))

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
