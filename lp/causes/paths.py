#!/usr/bin/env python3
"""Worst setup paths of two layouts after global placement and placement, and the spread of each unit."""
import argparse
import csv
import os
import sys

import layout


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: empty")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", nargs="+", required=True,
                        help="NAME STAGE=PREFIX ...: tables PREFIX.tsv, PREFIX_stages.tsv and PREFIX_spread.tsv")
    parser.add_argument("--hop", type=float, default=20.0, help="hops listed from this length (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = []
    spreads = {}

    rows = []
    for values in args.layout:
        name = values[0]
        for entry in values[1:]:
            stage, _, prefix = entry.partition("=")
            paths = read(prefix + ".tsv")
            failing = sum(1 for row in paths if float(row["slack_ps"]) < 0)
            for row in paths[:3]:
                rows.append([name, stage, row["endpoint"], row["slack_ps"], row["stages"], row["gate_ps"], row["wire_ps"],
                             row["distance_um"], row["longest_hop_um"], f"{row['span_x_um']} x {row['span_y_um']}"])
            rows.append([name, stage, f"({failing} of the {len(paths)} worst endpoints fail)", "", "", "", "", "", "", ""])
            spreads[name] = read(prefix + "_spread.tsv")
            last_stage = (name, stage, read(prefix + "_stages.tsv"))
        stages = last_stage[2]
        hops = [row for row in stages if float(row["hop_um"]) >= args.hop]
        hop_rows = [[row["pin"], row["master"], row["arrival_ps"], row["delay_ps"], row["slew_ps"], row["hop_um"],
                     f"({row['x_um']}, {row['y_um']})"] for row in hops]
        hop_header = ["pin reached", "cell", "arrival (ps)", "delay (ps)", "slew (ps)", "hop (um)", "at (um)"]
        text.append(f"Hops of {args.hop:.0f} um or more on the worst path of {name} at {last_stage[1]} "
                    f"(endpoint {stages[-1]['pin']}, {len(stages)} pins)\n\n" + layout.format_table(hop_header, hop_rows))
    header = ["layout", "stage", "endpoint", "slack (ps)", "cells", "gate (ps)", "wire (ps)", "way (um)",
              "longest hop (um)", "span x by y (um)"]
    layout.write_table(os.path.join(args.out, "paths.tsv"), header, rows)
    text.insert(0, "Worst setup paths at the slow corner on placement estimates. The way is the Manhattan length "
                   "from pin to pin along the path.\n\n" + layout.format_table(header, rows))

    names = [values[0] for values in args.layout]
    units = sorted({row["unit"] for rows_of in spreads.values() for row in rows_of})
    by_name = {name: {row["unit"]: row for row in spreads[name]} for name in names}
    rows = []
    for unit in units:
        row = [unit]
        for name in names:
            entry = by_name[name].get(unit)
            if entry is None:
                row += ["-", "-"]
            else:
                row += [f"{float(entry['x_min_um']):.0f}-{float(entry['x_max_um']):.0f} x "
                        f"{float(entry['y_min_um']):.0f}-{float(entry['y_max_um']):.0f}", entry["y_deviation_um"]]
        rows.append(row)
    header = ["unit"] + [f"{column} {name}" for name in names for column in ("x by y (um)", "y deviation (um)")]
    layout.write_table(os.path.join(args.out, "unit_spread.tsv"), header, rows)
    text.append("Named instances of each unit at the last stage given\n\n" + layout.format_table(header, rows))

    with open(os.path.join(args.out, "paths.txt"), "w") as out:
        out.write("\n\n\n".join(text) + "\n")
    print("\n\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
