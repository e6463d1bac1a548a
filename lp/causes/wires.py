#!/usr/bin/env python3
"""Routed wire of two layouts by net class, by the regions a net joins and by layer, from their final DEFs."""
import argparse
import collections
import os
import sys

import layout


def sram_boxes(design, sizes):
    boxes = []
    for component in design.components.values():
        if component.master.startswith("fakeram"):
            width, height = sizes[component.master]
            boxes.append((component.x, component.y, component.x + width, component.y + height))
    if len(boxes) != 9:
        raise ValueError(f"{len(boxes)} SRAMs placed, expected 9")
    return sorted(boxes)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and master is not None:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Regions:
    def __init__(self, boxes, channel):
        self.bank_lx = boxes[0][0]
        self.bank_ux = boxes[-1][2]
        self.bank_ly = min(box[1] for box in boxes)
        self.channel = channel
        # Channels: from the east edge of each mirrored SRAM to its partner (slots 1 and 2, 3 and 4, ...)
        self.channels = [(boxes[k][2], boxes[k + 1][0]) for k in range(1, 9, 2)]

    def name(self, point):
        x, y = point
        if x < self.bank_lx - self.channel:
            return "west strip"
        if x < self.bank_lx:
            return "lane strip 0"
        if x >= self.bank_ux:
            return "east strip"
        if y < self.bank_ly:
            return "band"
        for k, (lx, ux) in enumerate(self.channels):
            if lx - 2.0 <= x <= ux + 2.0:
                return f"channel {k + 1}"
        return "back gap"


def span_class(zones):
    above = sorted(zone for zone in zones if zone != "band")
    if len(zones) == 1:
        zone = next(iter(zones))
        return "within the band" if zone == "band" else "within one strip or channel"
    if len(above) >= 2:
        return "across the bank (two strips or channels)"
    if len(above) == 1 and above[0] in ("west strip", "lane strip 0", "east strip"):
        return "side strip to band"
    return "channel to band"


SCAN_PINS = {"SI"}


# Classes go in this order, and a signal net goes to the unit of its driver
def net_class(design, connections, net, sram_clocks=False):
    loads = connections.loads.get(net.name, [])
    driver = connections.driver.get(net.name)
    # The SRAMs' own gates drive nets that synthesis made, which the DEF does not mark as clock
    if sram_clocks and driver and driver[0] != "PIN" and layout.kind_of(
            driver[0], design.components[driver[0]].master) in ("sram clock chain", "sram clock gate"):
        return "clock: SRAM gates and chains"
    if net.use == "CLOCK":
        return "clock"
    if driver and driver[0] != "PIN" and design.components[driver[0]].master.startswith("TIE"):
        return "spare tie" if driver[0].startswith("spare_") else "tie"
    if driver and driver[0] == "PIN" and driver[1] == "clk":
        return "clock"
    if loads and all(pin in SCAN_PINS or (instance == "PIN" and pin.startswith("scan_out"))
                     for instance, pin in loads):
        return "scan chain"
    if (driver and driver == ("PIN", "scan_en")) or (loads and all(pin == "SE" for _, pin in loads)):
        return "scan enable"
    if any(instance.endswith(".u_ram") for instance, _ in net.pins):
        return "SRAM pins"
    if any(instance == "PIN" for instance, _ in net.pins):
        return "ports"
    if driver is None:
        return "undriven"
    unit = connections.unit(driver[0])
    if unit.startswith("u_lane_"):
        return "signal: lanes"
    return "signal: " + unit


def measure(def_path, sizes, outputs, channel, sram_clocks=False):
    design = layout.Layout(def_path)
    connections = layout.Connections(design, outputs)
    regions = Regions(sram_boxes(design, sizes), channel)
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_span = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_driver = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_layer = collections.Counter()
    total = 0.0
    for net in design.nets.values():
        if net.use in ("POWER", "GROUND"):
            continue
        total += net.length
        span = design.hpwl(net)
        kind = net_class(design, connections, net, sram_clocks)
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += net.length
        entry[2] += span
        if kind.startswith("signal: "):
            driver = connections.driver[net.name][0]
            made_by = layout.kind_of(driver, design.components[driver].master) or "logic"
            entry = by_driver[f"{kind[8:]}, {made_by}" if kind == "signal: u_weight_unit" else f"all units, {made_by}"]
            entry[0] += 1
            entry[1] += net.length
            entry[2] += span
        points = [design.pin_location(pin) for pin in net.pins]
        zones = {regions.name(point) for point in points if point is not None}
        if zones:
            entry = by_span[span_class(zones)]
            entry[0] += 1
            entry[1] += net.length
            entry[2] += span
        for layer_name, length in net.layers.items():
            by_layer[layer_name] += length
    return total, by_class, by_span, by_layer, by_driver


def table(name, measures, labels, key_order=None):
    keys = set()
    for entry in measures:
        keys |= set(entry)
    keys = key_order or sorted(keys, key=lambda key: -max(entry[key][1] if key in entry else 0 for entry in measures))
    rows = []
    for key in keys:
        before = measures[0].get(key, [0, 0.0, 0.0])
        after = measures[1].get(key, [0, 0.0, 0.0])
        ratios = [f"{entry[1] / entry[2]:.2f}" if entry[2] else "-" for entry in (before, after)]
        rows.append([key, before[0], after[0], f"{before[1]:.0f}", f"{after[1]:.0f}", f"{after[1] - before[1]:+.0f}",
                     ratios[0], ratios[1]])
    totals = [[sum(entry[key][k] for key in entry) for k in range(3)] for entry in measures]
    rows.append(["all", totals[0][0], totals[1][0], f"{totals[0][1]:.0f}", f"{totals[1][1]:.0f}",
                 f"{totals[1][1] - totals[0][1]:+.0f}", f"{totals[0][1] / totals[0][2]:.2f}",
                 f"{totals[1][1] / totals[1][2]:.2f}"])
    header = [name, f"nets {labels[0]}", f"nets {labels[1]}", f"wire {labels[0]} (um)", f"wire {labels[1]} (um)",
              "difference", f"wire/span {labels[0]}", f"wire/span {labels[1]}"]
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layout", action="append", nargs=2, metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--channel", type=float, default=14.0, help="width of the lone SRAM's lane strip (um)")
    parser.add_argument("--report", action="append", nargs=2, metavar=("NAME", "REPORT"), default=[],
                        help="sign-off's report of a layout, whose wire by layer is checked here")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference from sign-off (um)")
    parser.add_argument("--sram-clocks", action="store_true",
                        help="count the nets behind the SRAMs' clock gates and repeaters apart from the clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.layout) != 2:
        raise SystemExit("give two layouts, the reference first")
    sizes = read_sizes(args.lef)
    outputs = layout.read_outputs(args.lef)
    labels = [name for name, _ in args.layout]
    results = [measure(def_path, sizes, outputs, args.channel, args.sram_clocks) for _, def_path in args.layout]
    os.makedirs(args.out, exist_ok=True)
    text = []

    header, rows = table("net class", [result[1] for result in results], labels)
    layout.write_table(os.path.join(args.out, "wire_by_class.tsv"), header, rows)
    text.append("Routed wire by net class\n\n" + layout.format_table(header, rows))

    header, rows = table("regions joined", [result[2] for result in results], labels)
    layout.write_table(os.path.join(args.out, "wire_by_regions.tsv"), header, rows)
    text.append("Routed wire by the regions that a net's pins lie in\n\n" + layout.format_table(header, rows))

    header, rows = table("signal nets by the cell that drives them", [result[4] for result in results], labels)
    layout.write_table(os.path.join(args.out, "wire_by_driver.tsv"), header, rows)
    text.append("Routed wire of signal nets by the kind of cell that drives them, the weight unit's apart\n\n"
                + layout.format_table(header, rows))

    layers = sorted(set(results[0][3]) | set(results[1][3]))
    rows = [[layer_name, f"{results[0][3][layer_name]:.0f}", f"{results[1][3][layer_name]:.0f}",
             f"{results[1][3][layer_name] - results[0][3][layer_name]:+.0f}"] for layer_name in layers]
    rows.append(["all", f"{results[0][0]:.0f}", f"{results[1][0]:.0f}", f"{results[1][0] - results[0][0]:+.0f}"])
    header = ["layer", f"{labels[0]} (um)", f"{labels[1]} (um)", "difference"]
    layout.write_table(os.path.join(args.out, "wire_by_layer.tsv"), header, rows)
    text.append("Routed wire by layer\n\n" + layout.format_table(header, rows))

    # Sign-off's wire by layer, from the same DEF
    reports = dict(args.report)
    if set(reports) - set(labels):
        raise SystemExit("--report names no layout")
    failures = []
    rows = []
    for label, result in zip(labels, results):
        if label not in reports:
            continue
        names = ["wire_length_um"] + [f"wire_length_{layer_name}_um" for layer_name in layers]
        figures = layout.read_figures(reports[label], names)
        here = [result[0]] + [result[3][layer_name] for layer_name in layers]
        difference = max(abs(value - figures[name]) for value, name in zip(here, names))
        agrees = difference <= args.tolerance
        rows.append([label, f"{result[0]:.1f}", f"{figures['wire_length_um']:.1f}", f"{difference:.2f}",
                     "agrees" if agrees else "differs"])
        if not agrees:
            failures.append(f"{label}: wire differs from sign-off's by up to {difference:.2f} um")
    if rows:
        header = ["layout", "wire here (um)", "sign-off wire_length_um", "largest difference of a layer (um)",
                  "against sign-off"]
        layout.write_table(os.path.join(args.out, "wire_signoff.tsv"), header, rows)
        text.append("Routed wire against sign-off's figures, all layers and each layer\n\n"
                    + layout.format_table(header, rows))

    with open(os.path.join(args.out, "wires.txt"), "w") as out:
        out.write("\n\n\n".join(text) + "\n")
    print("\n\n".join(text))
    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
