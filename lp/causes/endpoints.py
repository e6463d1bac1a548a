#!/usr/bin/env python3
"""Endpoint slacks of two layouts held against each sign-off run: the SRAMs' inputs at hold, the SRAMs' own clock
gates and the worst hold endpoints next to the flow's figures."""
import argparse
import csv
import os
import re
import sys

import layout

SRAM_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
SRAM_PIN = re.compile(r"^(u_line_buffer\.u_sram_\d_\d)\.u_ram/(ce_in|we_in|addr_in|wd_in)(\[\d+\])?$")


def plain(name):
    return name.replace("\\", "")


def read_slacks(path):
    """Endpoint table of endpoints.tcl: (check, endpoint) -> (slack in ps, startpoint)."""
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slacks[row["check"], plain(row["endpoint"])] = (float(row["slack_ps"]), plain(row["startpoint"]))
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def read_facts(path):
    """Sign-off's timing facts: endpoint slacks (ps) and the clock pins' slews (ps, worse edge)."""
    slacks = {}
    slews = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                check = {"max": "setup", "min": "hold"}[fields[1]]
                slacks[check, fields[5]] = (float(fields[4]) * 1000.0, fields[6])
            elif fields[0] == "register":
                slews[fields[1]] = max(float(fields[6]), float(fields[7])) * 1000.0
    if not slacks:
        raise ValueError(f"{path}: no slack rows")
    return slacks, slews


def read_pins(path):
    with open(path) as handle:
        pins = {plain(row["pin"]): row for row in csv.DictReader(handle, delimiter="\t")}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def agreement(label, here, signoff, tolerance):
    """One row of the agreement table, and whether it agrees."""
    missing = [key for key in signoff if key not in here]
    extra = [key for key in here if key not in signoff]
    common = [key for key in signoff if key in here]
    difference = max((abs(here[key][0] - signoff[key][0]) for key in common), default=float("inf"))
    worst = {}
    for check in ("setup", "hold"):
        values = [(here[key][0], signoff[key][0]) for key in common if key[0] == check]
        worst[check] = (min(value for value, _ in values), min(value for _, value in values))
    agrees = not missing and not extra and difference <= tolerance
    row = label + [len(here), len(signoff), len(missing) + len(extra), f"{difference:.3f}",
                   f"{worst['setup'][0]:.1f} / {worst['setup'][1]:.1f}", f"{worst['hold'][0]:.1f} / {worst['hold'][1]:.1f}",
                   "agrees" if agrees else "differs"]
    return row, agrees


def sram_holds(slacks):
    """Worst hold slack of each SRAM's inputs, and of each kind of input over all SRAMs."""
    by_sram = {}
    by_kind = {}
    for (check, endpoint), (slack, start) in slacks.items():
        match = SRAM_PIN.match(endpoint)
        if check != "hold" or not match:
            continue
        sram, kind = match.group(1), match.group(2)
        pin = kind + (match.group(3) or "")
        if sram not in by_sram or slack < by_sram[sram][0]:
            by_sram[sram] = (slack, pin, start)
        if kind not in by_kind or slack < by_kind[kind][0]:
            by_kind[kind] = (slack, f"{sram.split('.')[1]} {pin}", start)
    if len(by_sram) != 9 or len(by_kind) != len(SRAM_INPUTS):
        raise ValueError(f"hold is timed at {len(by_sram)} SRAMs and {len(by_kind)} kinds of input, not 9 and 4")
    return by_sram, by_kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", nargs=2, metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--slacks", action="append", nargs=4, metavar=("NAME", "MODE", "CORNER", "TABLE"),
                        required=True, help="endpoint table on sign-off's extraction")
    parser.add_argument("--pins", action="append", nargs=3, metavar=("NAME", "CORNER", "TABLE"), default=[])
    parser.add_argument("--gates", nargs=2, metavar=("NAME", "TABLE"), help="SRAM clock gates of clock.tcl")
    parser.add_argument("--flow", nargs=3, metavar=("NAME", "EXTRACTION", "OWN"),
                        help="func FF endpoint tables on the flow's extraction: with sign-off's constraints, and "
                             "with the flow's own")
    parser.add_argument("--worst", type=int, default=10, help="hold endpoints listed")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference from sign-off (ps)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folders = dict(args.signoff)
    names = list(folders)
    if len(names) != 2:
        raise SystemExit("give two sign-off folders, the reference first")
    os.makedirs(args.out, exist_ok=True)
    text = []
    failures = []

    # Every table against sign-off's facts of the same mode and corner
    facts = {}
    slacks = {}
    rows = []
    for name, mode, corner, path in args.slacks:
        if name not in folders:
            raise SystemExit(f"--slacks names no sign-off folder: {name}")
        facts[name, mode, corner] = read_facts(os.path.join(folders[name], "timing", mode, corner, "sta.tsv"))
        slacks[name, mode, corner] = read_slacks(path)
        row, agrees = agreement([name, mode, corner], slacks[name, mode, corner], facts[name, mode, corner][0],
                                args.tolerance)
        rows.append(row)
        if not agrees:
            failures.append(f"{name} {mode} {corner}: endpoint slacks differ from sign-off's")
    header = ["layout", "mode", "corner", "endpoints", "sign-off endpoints", "unmatched", "largest difference (ps)",
              "worst setup here / sign-off", "worst hold here / sign-off", "against sign-off"]
    layout.write_table(os.path.join(args.out, "endpoints_signoff.tsv"), header, rows)
    text.append("Every timed endpoint on sign-off's extraction against sign-off's own list (ps)\n\n"
                + layout.format_table(header, rows))

    # Hold at the SRAMs' inputs, fast corner, each mode that was timed for both layouts
    modes = [mode for mode in ("func", "shift") if all((name, mode, "FF") in slacks for name in names)]
    if "func" not in modes:
        raise SystemExit("hold at the SRAMs needs mode func at FF for both layouts")
    holds = {(name, mode): sram_holds(slacks[name, mode, "FF"]) for name in names for mode in modes}
    rows = []
    srams = sorted(holds[names[0], "func"][0])
    for sram in srams:
        row = [sram.split(".")[1]]
        for mode in modes:
            for name in names:
                slack, pin, _ = holds[name, mode][0][sram]
                row += [f"{slack:.1f}", pin]
        rows.append(row)
    header = ["SRAM"] + [f"{column} {mode} {name}" for mode in modes for name in names for column in ("hold", "pin")]
    layout.write_table(os.path.join(args.out, "sram_hold.tsv"), header, rows)
    text.append("Worst hold slack at each SRAM's inputs (ce_in, we_in, addr_in, wd_in), fast corner, sign-off's "
                "extraction (ps)\n\n" + layout.format_table(header, rows))

    rows = []
    for kind in SRAM_INPUTS:
        row = [kind]
        for mode in modes:
            for name in names:
                slack, where, start = holds[name, mode][1][kind]
                row += [f"{slack:.1f}", where, start]
        rows.append(row)
    header = ["input"] + [f"{column} {mode} {name}" for mode in modes for name in names
                          for column in ("hold", "at", "from")]
    layout.write_table(os.path.join(args.out, "sram_hold_by_input.tsv"), header, rows)
    text.append("Worst hold slack of each kind of SRAM input over the nine SRAMs (ps)\n\n"
                + layout.format_table(header, rows))

    # The SRAMs' own clock gates
    if args.gates:
        name, path = args.gates
        with open(path) as handle:
            gates = list(csv.DictReader(handle, delimiter="\t"))
        if len(gates) != 9:
            raise ValueError(f"{path}: {len(gates)} SRAM clock gates, not 9")
        pins = {corner: read_pins(table) for pin_name, corner, table in args.pins if pin_name == name}
        for corner in ("SS", "TT"):
            if corner not in pins:
                raise SystemExit(f"--pins {name} {corner} is needed for the SRAM clock gates")
        for corner in ("SS", "FF"):
            if (name, "func", corner) not in slacks:
                raise SystemExit(f"--slacks {name} func {corner} is needed for the SRAM clock gates")
        gates.sort(key=lambda gate: int(gate["lane"]))
        rows = []
        for gate in gates:
            rows.append([gate["lane"], gate["sram"].split(".")[1], f"{gate['tap_net']} ({gate['tap_driver']})",
                         gate["depth"], gate["above_lane_gate"],
                         f"({float(gate['gate_x_um']):.1f}, {float(gate['gate_y_um']):.1f})",
                         f"{float(gate['to_pin_um']):.0f}", f"{float(gate['to_lane_gate_um']):.0f}",
                         gate["repeaters"], f"{float(gate['chain_um']):.0f}"])
        header = ["k", "SRAM", "tap net (driver)", "cells ahead", "levels above lane gate", "gate at (um)",
                  "to SRAM pin (um)", "to lane gate (um)", "repeaters", "chain wire (um)"]
        layout.write_table(os.path.join(args.out, "sram_gates.tsv"), header, rows)
        text.append(f"SRAM clock gates of {name}: the tree net each hangs on, the cells from the clock port ahead "
                    f"of it and the levels above its lane's gate, its place and the chain to the SRAM\n\n"
                    + layout.format_table(header, rows))

        slews = facts.get((name, "func", "TT"), (None, {}))[1]
        rows = []
        slew_difference = 0.0
        for gate in gates:
            enable = gate["gate"] + "/ENA"
            clock_pin = gate["sram"] + "/clk"
            row = [gate["lane"], f"{float(gate['gate_arrival_ps']):.1f}", f"{float(gate['pin_arrival_ps']):.1f}"]
            for corner in ("SS", "TT"):
                if clock_pin not in pins[corner]:
                    raise ValueError(f"{clock_pin} is not in the {corner} pin table")
                row.append(f"{float(pins[corner][clock_pin]['slew_ps']):.1f}")
            if clock_pin in slews:
                slew_difference = max(slew_difference, abs(float(pins["TT"][clock_pin]["slew_ps"]) - slews[clock_pin]))
            for corner in ("SS", "FF"):
                for check in ("setup", "hold"):
                    here = slacks[name, "func", corner].get((check, enable))
                    there = facts[name, "func", corner][0].get((check, enable))
                    if here is None or there is None:
                        raise ValueError(f"no {check} check at {enable} at {corner}")
                    row.append(f"{here[0]:.1f}")
            rows.append(row)
        header = ["k", "gate clock (ps)", "SRAM pin (ps)", "pin slew SS (ps)", "pin slew TT (ps)", "enable setup SS",
                  "enable hold SS", "enable setup FF", "enable hold FF"]
        layout.write_table(os.path.join(args.out, "sram_gate_timing.tsv"), header, rows)
        note = ""
        if (name, "func", "TT") in facts:
            checked = slew_difference <= args.tolerance
            note = (f" The slews at TT differ from sign-off's list of clock pins by up to {slew_difference:.2f} ps "
                    f"({'agrees' if checked else 'differs'}).")
            if not checked:
                failures.append(f"{name}: SRAM clock pin slews differ from sign-off's by {slew_difference:.2f} ps")
        text.append(f"SRAM clock gates of {name}: clock arrival at the gate and at the SRAM's pin (slow corner), the "
                    f"slew at the pin, and the gate's setup and hold check at its enable, on sign-off's extraction "
                    f"(ps).{note}\n\n" + layout.format_table(header, rows))

    # Worst hold endpoints next to the flow's figures
    if args.flow:
        name, extraction_path, own_path = args.flow
        if (name, "func", "FF") not in slacks:
            raise SystemExit(f"--slacks {name} func FF is needed for the worst hold endpoints")
        extraction = read_slacks(extraction_path)
        own = read_slacks(own_path)
        signoff = facts[name, "func", "FF"][0]
        worst = sorted((key for key in signoff if key[0] == "hold"), key=lambda key: signoff[key][0])[:args.worst]
        rows = []
        for key in worst:
            values = []
            for table in (slacks[name, "func", "FF"], extraction, own):
                values.append(f"{table[key][0]:.1f}" if key in table else "-")
            rows.append([key[1], signoff[key][1], f"{signoff[key][0]:.1f}"] + values)
        worst_own = min(value for (check, _), (value, _) in own.items() if check == "hold")
        worst_extraction = min(value for (check, _), (value, _) in extraction.items() if check == "hold")
        rows.append(["worst of all endpoints", "", f"{signoff[worst[0]][0]:.1f}",
                     f"{slacks[name, 'func', 'FF'][worst[0]][0]:.1f}", f"{worst_extraction:.1f}", f"{worst_own:.1f}"])
        header = ["endpoint", "startpoint", "sign-off", "here, sign-off's extraction", "flow's extraction",
                  "flow's own"]
        layout.write_table(os.path.join(args.out, "hold_worst.tsv"), header, rows)
        text.append(f"The {args.worst} worst hold endpoints of {name} at FF, mode func (ps): sign-off's list, this "
                    f"timing on sign-off's extraction, the same timing on the flow's extraction, and the flow's "
                    f"own timing (both corners at once, scan_en left free) on its extraction\n\n"
                    + layout.format_table(header, rows))

    with open(os.path.join(args.out, "endpoints.txt"), "w") as out:
        out.write("\n\n\n".join(text) + "\n")
    print("\n\n".join(text))
    for failure in failures:
        print(failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
