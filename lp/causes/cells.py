#!/usr/bin/env python3
"""Placed cells of two layouts by kind, by the stage that added them and by unit."""
import argparse
import collections
import os
import re
import sys

import layout

KINDS = ["synthesized", "rebuilt logic", "setup rebuffer", "load split", "gate clone", "slew and load repair",
         "port buffer", "tie cell", "hold buffer", "clock tree buffer", "leaf delay buffer", "sram clock chain",
         "sram clock gate", "flow's own", "ECO logic"]
REPAIR_KINDS = ["rebuilt logic", "setup rebuffer", "load split", "gate clone", "slew and load repair",
                "port buffer"]
CLOCK_KINDS = ["clock tree buffer", "leaf delay buffer", "sram clock chain", "sram clock gate"]


def counted(kind):
    return kind not in ("physical", "spare", "SRAM")


def vt_base(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


class Census:
    def __init__(self, name, def_path, stages, outputs):
        self.name = name
        self.stages = [label for label, _ in stages]
        self.tables = {label: layout.read_instances(path) for label, path in stages}
        self.final = self.tables[self.stages[-1]]
        self.synth = self.tables[self.stages[0]]
        self.layout = layout.Layout(def_path)
        missing = [name for name in self.layout.components if name not in self.final]
        if missing:
            raise ValueError(f"{name}: {len(missing)} DEF components are not in the last stage table, such as "
                             f"{missing[0]}")
        self.connections = layout.Connections(self.layout, outputs)
        # A cell belongs to the stage whose table first holds its name
        self.first = {}
        for instance in self.final:
            for label in self.stages:
                if instance in self.tables[label]:
                    self.first[instance] = label
                    break
        # Logic that an ECO on the routed block added keeps the names of its patch
        after_flow = set(self.stages[self.stages.index("finish") + 1:]) if "finish" in self.stages else set()
        self.kind = {}
        for instance, (master, _, _) in self.final.items():
            kind = layout.kind_of(instance, master)
            if kind is None:
                if instance in self.synth:
                    kind = "synthesized"
                elif self.first[instance] in after_flow:
                    kind = "ECO logic"
                elif master.startswith("TIE"):
                    kind = "tie cell"
                else:
                    raise ValueError(f"{name}: no kind for {instance} ({master})")
            self.kind[instance] = kind
        self.placed = [instance for instance, kind in self.kind.items() if counted(kind)]
        self.units = {instance: self.connections.unit(instance) for instance in self.placed}

    def by_kind(self):
        return collections.Counter(self.kind[instance] for instance in self.placed)

    def synthesized_changes(self):
        kept = [instance for instance in self.synth if instance in self.final and counted(self.kind[instance])]
        removed = [instance for instance, (master, _, _) in self.synth.items()
                   if instance not in self.final and not master.startswith("fakeram")]
        resized = vt_only = 0
        for instance in kept:
            before = self.synth[instance][0]
            after = self.final[instance][0]
            if before != after:
                resized += 1
                if vt_base(before) == vt_base(after):
                    vt_only += 1
        return len(kept), len(removed), resized, vt_only

    def stage_counts(self):
        """Cells in each stage's table, cells of the final added there, and cells resized there."""
        rows = []
        previous = None
        for label in self.stages:
            table = self.tables[label]
            present = sum(1 for instance, (master, _, _) in table.items()
                          if counted(layout.kind_of(instance, master) or "logic"))
            added = collections.Counter(self.kind[instance] for instance in self.placed if self.first[instance] == label)
            resized = 0
            if previous is not None:
                for instance, (master, _, _) in table.items():
                    if instance in previous and previous[instance][0] != master and not master.startswith("fakeram"):
                        resized += 1
            rows.append((label, present, added, resized))
            previous = table
        return rows

    def capture_group(self, instance):
        if instance == "PIN":
            return "ports"
        if ".g_frame[" in instance:
            return "u_config frame tables"
        return self.units.get(instance) or self.connections.unit(instance)

    def hold_ends(self):
        """Each hold buffer's stage and the pin that its chain of hold buffers ends at."""
        ends = collections.Counter()
        for instance in self.placed:
            if self.kind[instance] != "hold buffer":
                continue
            frontier = [instance]
            pins = collections.Counter()
            for _ in range(40):
                following = []
                for name in frontier:
                    for other, pin in self.connections.fanout(name):
                        if other != "PIN" and self.kind.get(other) == "hold buffer":
                            following.append(other)
                        else:
                            pins[pin_kind(other, pin, self.kind.get(other)), self.capture_group(other)] += 1
                if not following:
                    break
                frontier = following
            end = pins.most_common(1)[0][0] if pins else ("nothing", "nothing")
            ends[(self.first[instance],) + end] += 1
        return ends


def pin_kind(instance, pin, kind):
    if instance == "PIN":
        return "output port"
    if ".u_ram" in instance:
        return "SRAM input"
    if pin == "SI":
        return "scan input (SI)"
    if pin in ("SE",):
        return "scan enable (SE)"
    if pin in ("ENA",):
        return "clock gate enable"
    if pin == "D":
        return "register data (D)"
    if kind in ("hold buffer", "synthesized", "rebuilt logic") or kind is None:
        return "logic input"
    return "other"


def parse_layout(values):
    if len(values) < 4:
        raise SystemExit("--layout takes NAME DEF and at least two LABEL=TABLE")
    name, def_path = values[0], values[1]
    stages = []
    for value in values[2:]:
        label, _, path = value.partition("=")
        if not path or not os.path.exists(path):
            raise SystemExit(f"--layout {name}: no table {value}")
        stages.append((label, path))
    return name, def_path, stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layout", action="append", nargs="+", required=True)
    parser.add_argument("--report", action="append", nargs=2, metavar=("NAME", "REPORT"), default=[],
                        help="sign-off's report of a layout, whose count of placed cells is checked here")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.layout) != 2:
        raise SystemExit("give two layouts, the reference first")
    outputs = layout.read_outputs(args.lef)
    censuses = [Census(*parse_layout(values), outputs) for values in args.layout]
    before, after = censuses
    os.makedirs(args.out, exist_ok=True)
    text = []
    failures = []

    # Sign-off counts the spares with the placed cells
    reports = dict(args.report)
    if set(reports) - {census.name for census in censuses}:
        raise SystemExit("--report names no layout")
    rows = []
    for census in censuses:
        spares = sum(1 for kind in census.kind.values() if kind == "spare")
        if census.name not in reports:
            rows.append([census.name, len(census.placed), spares, len(census.placed) + spares, "-", "not checked"])
            continue
        figure = layout.read_figures(reports[census.name], ["placed_cells"])["placed_cells"]
        agrees = figure == len(census.placed) + spares
        rows.append([census.name, len(census.placed), spares, len(census.placed) + spares, figure,
                     "agrees" if agrees else "differs"])
        if not agrees:
            failures.append(f"{census.name}: {len(census.placed) + spares} placed cells and spares here, "
                            f"{figure} in sign-off's report")
    header = ["layout", "placed cells", "spares", "both", "sign-off placed_cells", "against sign-off"]
    layout.write_table(os.path.join(args.out, "cells_signoff.tsv"), header, rows)
    text.append("Placed cells and spares against sign-off's count\n\n" + layout.format_table(header, rows))

    # By kind
    kinds = [before.by_kind(), after.by_kind()]
    rows = []
    for kind in KINDS:
        rows.append([kind, kinds[0][kind], kinds[1][kind], f"{kinds[1][kind] - kinds[0][kind]:+d}"])
    totals = [sum(count.values()) for count in kinds]
    rows.append(["placed cells", totals[0], totals[1], f"{totals[1] - totals[0]:+d}"])
    changes = [census.synthesized_changes() for census in censuses]
    rows.append(["synthesized cells removed", changes[0][1], changes[1][1], f"{changes[1][1] - changes[0][1]:+d}"])
    rows.append(["synthesized cells resized", changes[0][2], changes[1][2], f"{changes[1][2] - changes[0][2]:+d}"])
    rows.append(["  of which flavor only", changes[0][3], changes[1][3], f"{changes[1][3] - changes[0][3]:+d}"])
    header = ["kind", before.name, after.name, "difference"]
    layout.write_table(os.path.join(args.out, "cells_by_kind.tsv"), header, rows)
    text.append("Placed cells by kind (taps, fill, spares and SRAMs aside)\n\n" + layout.format_table(header, rows))

    # By stage
    for census in censuses:
        columns = ["synthesized", "repair", "hold buffer", "clock", "other"]
        rows = []
        for label, present, added, resized in census.stage_counts():
            repair = sum(added[kind] for kind in REPAIR_KINDS)
            clock = sum(added[kind] for kind in CLOCK_KINDS)
            other = sum(added.values()) - added["synthesized"] - repair - added["hold buffer"] - clock
            rows.append([label, present, added["synthesized"], repair, added["hold buffer"], clock, other, resized])
        header = ["stage", "cells in database", "added and kept: " + columns[0]] + columns[1:] + ["resized"]
        layout.write_table(os.path.join(args.out, f"cells_by_stage_{census.name}.tsv"), header, rows)
        text.append(f"Cells by stage, {census.name}: cells in each stage's database, the final cells that the stage "
                    f"added, by kind, and the cells it resized\n\n" + layout.format_table(header, rows))

    # By unit
    units = sorted(set(before.units.values()) | set(after.units.values()))
    groups = [("repair", REPAIR_KINDS), ("hold", ["hold buffer"]), ("clock", CLOCK_KINDS),
              ("all", KINDS)]
    rows = []
    for unit in units:
        row = [unit]
        for _, kinds_of_group in groups:
            counts = []
            for census in censuses:
                counts.append(sum(1 for instance in census.placed
                                  if census.units[instance] == unit and census.kind[instance] in kinds_of_group))
            row += [counts[0], counts[1]]
        rows.append(row)
    header = ["unit"] + [f"{group} {census.name}" for group, _ in groups for census in censuses]
    layout.write_table(os.path.join(args.out, "cells_by_unit.tsv"), header, rows)
    text.append("Placed cells by unit (a flat cell counts for the unit of its nearest named loads): repair "
                "buffers and rebuilt logic, hold buffers, clock cells and all cells\n\n"
                + layout.format_table(header, rows))

    # Hold buffers by end
    ends = [census.hold_ends() for census in censuses]
    kinds_of_end = sorted({kind for counts in ends for _, kind, _ in counts})
    stages = []
    for census in censuses:
        for label in census.stages:
            if label not in stages:
                stages.append(label)
    rows = []
    for label in stages:
        for end in kinds_of_end:
            values = [sum(count for (stage, kind, _), count in counts.items() if stage == label and kind == end)
                      for counts in ends]
            if any(values):
                rows.append([label, end, values[0], values[1], f"{values[1] - values[0]:+d}"])
    header = ["stage", "hold chain ends at", before.name, after.name, "difference"]
    layout.write_table(os.path.join(args.out, "hold_buffers.tsv"), header, rows)
    text.append("Hold buffers by the stage that added them and the pin their chain ends at\n\n"
                + layout.format_table(header, rows))

    # Hold buffers by the unit whose register or pin their chain ends at
    totals = [collections.Counter() for _ in ends]
    for total, counts in zip(totals, ends):
        for (_, kind, group), count in counts.items():
            total[group, kind] += count
    keys = sorted(set(totals[0]) | set(totals[1]), key=lambda key: -(totals[1][key] - totals[0][key]))
    rows = [[group, kind, totals[0][group, kind], totals[1][group, kind],
             f"{totals[1][group, kind] - totals[0][group, kind]:+d}"] for group, kind in keys[:15]]
    header = ["capturing unit", "pin", before.name, after.name, "difference"]
    layout.write_table(os.path.join(args.out, "hold_buffers_by_unit.tsv"), header, rows)
    text.append("Hold buffers by the unit and pin their chain ends at, largest growth first\n\n"
                + layout.format_table(header, rows))

    with open(os.path.join(args.out, "cells.txt"), "w") as out:
        out.write("\n\n\n".join(text) + "\n")
    print("\n\n".join(text))
    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
