#!/usr/bin/env python3
"""Outline of the wide-memory derivative from its synthesized netlist, with the scan flops in place.

The flow's synthesis stage counts every standard cell of the netlist (synth_cells, synth_cell_area_um2); the
floorplan then turns every DFFHQN but the synchronizer's first stage into the SDFH of the same drive and flavor.
This script makes the same count and the same swap, checks its count against the flow's figures, and gives the
scan netlist's cells and area by unit (a flat cell counts for the unit of its nearest named loads, as in the
causes of release 3.0's growth). It then prints the outline table and the least number of die steps whose core
the scan netlist, the SRAMs and the taps fill to at most the starting utilization.
"""
import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lp", "causes"))
import layout  # noqa: E402

STEP = (6.48, 4.32)
CORE_MARGIN = 2.16
UTILIZATION = 60.0
PORT_DRIVERS = ("clk", "rst_n", "scan_en", "raw_", "prior_", "scan_in")
SCAN_SWAP = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$")


class Component:
    __slots__ = ("name", "master")

    def __init__(self, name, master):
        self.name = name
        self.master = master


class Net:
    __slots__ = ("name", "pins", "use")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"


class Netlist:
    """Instances and nets of a flat gate-level netlist, in the shape that layout.Connections reads."""

    def __init__(self, path):
        self.components = {}
        self.nets = {}
        self.ports = set()
        text = open(path).read()
        body = re.search(r"^module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if not body:
            raise ValueError(f"{path}: no module")
        for declaration in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body.group(2), re.M):
            name = declaration.group(5)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{bit}]")
            else:
                self.ports.add(name)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for match in statement.finditer(body.group(2)):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            self.components[name] = Component(name, master)
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                for signal in self.signals(expression):
                    self.net(signal).pins.append((name, pin))
        for port in self.ports:
            if port in self.nets:
                self.nets[port].pins.append(("PIN", port))
        if not self.components:
            raise ValueError(f"{path}: no instances")

    @staticmethod
    def signals(expression):
        expression = expression.strip().strip("{}")
        for item in expression.split(","):
            item = item.strip()
            if not item or re.match(r"^\d*'[bhd]", item):
                continue
            yield item.lstrip("\\").replace(" ", "")

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = Net(name)
        return self.nets[name]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master is not None:
                sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ValueError("no SIZE in the LEFs")
    return sizes


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            figures[words[1]] = float(words[2])
    return figures


def outline(steps):
    die = (STEP[0] * steps, STEP[1] * steps)
    core = (die[0] - 2 * CORE_MARGIN, die[1] - 2 * CORE_MARGIN)
    return die, core


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--figures", help="the flow's figures file, whose synthesis count must match and whose "
                        "placement's tap count, if it has one, gives the tap area")
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--taps-um2", type=float, default=276.4,
                        help="tap area without a placement (default: the compact derivative's)")
    parser.add_argument("--steps", default="38:46", help="range of die steps in the table")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    sizes = read_sizes(args.lef)
    outputs = layout.read_outputs(args.lef)
    missing = sorted({c.master for c in netlist.components.values() if c.master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing[:5])}")

    # Count as the flow does, then swap the flops
    cells = 0
    area = 0.0
    sram_area = 0.0
    srams = collections.Counter()
    scan = {}
    swapped = 0
    for name, component in netlist.components.items():
        width, height = sizes[component.master]
        if component.master.startswith("fakeram"):
            sram_area += width * height
            srams[component.master] += 1
            continue
        cells += 1
        area += width * height
        master = component.master
        swap = SCAN_SWAP.match(master)
        if swap and "sync_stage1" not in name:
            master = f"SDFHx{swap.group(1)}_ASAP7_75t_{swap.group(2)}"
            swapped += 1
        width, height = sizes[master]
        scan[name] = width * height
    scan_area = sum(scan.values())

    taps = args.taps_um2
    taps_source = "the compact derivative's, no placement yet"
    if args.figures:
        figures = read_figures(args.figures)
        for key, value, tolerance in (("synth_cells", cells, 0), ("synth_cell_area_um2", area, 0.1)):
            if key not in figures:
                sys.exit(f"{args.figures}: no figure {key}")
            if abs(figures[key] - value) > tolerance:
                sys.exit(f"{key}: the flow counts {figures[key]}, this count {value:.1f}")
        print(f"count: {cells} cells and {area:.1f} um2, as the flow's synthesis stage counts them")
        if "place_tap_cells" in figures:
            width, height = sizes[args.tap_cell]
            taps = figures["place_tap_cells"] * width * height
            taps_source = f"{figures['place_tap_cells']:.0f} tap and end cells of the placement"

    # By unit
    connections = layout.Connections(netlist, outputs)
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0])
    for name, component in netlist.components.items():
        if name not in scan:
            continue
        unit = connections.unit(name)
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += scan[name]
        if SCAN_SWAP.match(component.master) or component.master.startswith("SDFH"):
            entry[2] += 1
    print()
    print("Scan netlist by unit")
    print(f"{'unit':<22} {'cells':>7} {'flops':>6} {'um2':>9}")
    for unit, (count, unit_area, flops) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<22} {count:>7} {flops:>6} {unit_area:>9.1f}")
    print(f"{'total':<22} {cells:>7} {sum(e[2] for e in by_unit.values()):>6} {scan_area:>9.1f}")

    # Outline
    fixed = scan_area + sram_area + taps
    print()
    print(f"scan netlist: {cells} cells, {scan_area:.1f} um2 ({swapped} flops swapped, {area:.1f} um2 before)")
    print("SRAMs: " + ", ".join(f"{count} x {master}" for master, count in sorted(srams.items()))
          + f", {sram_area:.1f} um2")
    print(f"taps: {taps:.1f} um2 ({taps_source})")
    print()
    print(f"{'steps':>5} {'die um':>17} {'core um':>17} {'core um2':>9} {'fill %':>7}")
    low, high = (int(value) for value in args.steps.split(":"))
    least = None
    for steps in range(low, high + 1):
        die, core = outline(steps)
        fill = 100 * fixed / (core[0] * core[1])
        print(f"{steps:>5} {die[0]:>7.2f} x {die[1]:>7.2f} {core[0]:>7.2f} x {core[1]:>7.2f} "
              f"{core[0] * core[1]:>9.0f} {fill:>7.2f}")
        if least is None and fill <= UTILIZATION:
            least = steps
    if least is None:
        sys.exit(f"no step count from {low} to {high} fills the core to {UTILIZATION:.0f}% or less")
    die, core = outline(least)
    print()
    print(f"OUTLINE {least} steps: die {die[0]:.2f} x {die[1]:.2f} um, core {core[0]:.2f} x {core[1]:.2f} um, "
          f"{100 * fixed / (core[0] * core[1]):.2f}% full")


if __name__ == "__main__":
    main()
