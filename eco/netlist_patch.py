#!/usr/bin/env python3
"""Functional patch of a routed block from two synthesized netlists.

Registers, clock gates and macros keep their names through synthesis, so the registers that the new netlist
adds are found by name. Each one is copied into the layout with its fan-in cone, down to registers, clock gates,
macros and ports that the layout already has. The result is a Tcl file of patch_* calls for the ECO stage,
which places the new cells and picks the nearest buffered copy of every net that the cones tap.

Usage: netlist_patch.py OLD.v NEW.v PATCH.tcl REPORT.txt
"""

import hashlib
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
MACRO_OUTPUT = re.compile(r"^rd_out")
PREFIX = "eco1"


def parse(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            if not net:
                continue
            if re.match(r"\d+'", net):
                sys.exit(f"{path}: constant {net} on {name}/{pin} is not handled")
            pins[pin] = net[1:].strip() if net.startswith("\\") else net
        instances[name] = (master, pins)
    return ports, instances


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and MACRO_OUTPUT.match(pin))


def drivers(instances):
    driven = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in driven:
                    sys.exit(f"net {net} has two drivers")
                driven[net] = (name, pin)
    return driven


def signatures(instances, driven, ports):
    """A structural hash of each net's fan-in cone, down to boundary instances and ports."""
    memo = {}

    def net_signature(net):
        if net in memo:
            return memo[net]
        if net in ports:
            result = f"port:{net}"
        elif net not in driven:
            result = "undriven"
        else:
            name, pin = driven[net]
            master, pins = instances[name]
            if BOUNDARY.match(master):
                result = f"boundary:{name}:{pin}"
            else:
                memo[net] = "loop"
                inputs = sorted((p, net_signature(n)) for p, n in pins.items() if not is_output(master, p))
                cell = re.sub(r"x\d+(p\d+)?_ASAP7_75t_(L|SL|R)$", "", master)
                result = hashlib.sha1(repr((cell, pin, inputs)).encode()).hexdigest()
        memo[net] = result
        return result

    return net_signature


def main():
    old_path, new_path, tcl_path, report_path = sys.argv[1:5]
    old_ports, old = parse(old_path)
    new_ports, new = parse(new_path)
    if old_ports != new_ports:
        sys.exit("the ports differ")
    driven = drivers(new)
    old_driven = drivers(old)

    old_boundary = {n for n, (m, _) in old.items() if BOUNDARY.match(m)}
    new_boundary = {n for n, (m, _) in new.items() if BOUNDARY.match(m)}
    added = sorted(new_boundary - old_boundary)
    removed = sorted(old_boundary - new_boundary)
    if removed:
        sys.exit("registers removed by the new netlist: " + " ".join(removed))
    # A register that synthesis sized differently keeps the cell that the layout gave it
    resized = sorted(f"{name} {old[name][0]} {new[name][0]}" for name in old_boundary if old[name][0] != new[name][0])

    # Cone copy, from the new registers' inputs back to what the layout already has
    cells = {}
    nets = {}
    connections = []
    leaves = set()

    def net_ref(net, clock):
        if net in nets:
            return nets[net]
        if net in new_ports:
            reference = f"{{clock_port {net}}}" if clock else f"{{port {net}}}"
            leaves.add(reference)
            return reference
        if net not in driven:
            sys.exit(f"net {net} has no driver in the new netlist")
        name, pin = driven[net]
        master, pins = new[name]
        if BOUNDARY.match(master) and name not in added:
            kind = "clock" if clock else "source"
            reference = f"{{{kind} {{{name}}} {pin}}}"
            leaves.add(reference)
            return reference
        local = f"{PREFIX}_net_{len(nets)}"
        nets[net] = f"{{new {local}}}"
        if name not in cells and name not in added:
            copy_cell(name)
        return nets[net]

    def copy_cell(name):
        master, pins = new[name]
        cells[name] = (f"{PREFIX}_cell_{len(cells)}", master)
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                continue
            connections.append((cells[name][0], pin, net_ref(net, False)))
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                connections.append((cells[name][0], pin, net_ref(net, False)))

    flops = []
    gates = []
    for name in added:
        master, pins = new[name]
        if master.startswith("DFFHQN"):
            flops.append(name)
        elif master.startswith("ICG"):
            gates.append(name)
        else:
            sys.exit(f"new boundary cell {name} ({master}) is not handled")
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                continue
            connections.append((name, pin, net_ref(net, pin == "CLK")))
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                connections.append((name, pin, net_ref(net, False)))

    # Existing registers whose cone differs, counted for the report. Synthesis restructures logic far from any
    # change, so this count shows why cones of existing registers can't be matched by structure.
    new_signature = signatures(new, driven, new_ports)
    old_signature = signatures(old, old_driven, old_ports)
    differing = []
    for name in sorted(old_boundary):
        master, pins = new[name]
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                continue
            if new_signature(net) != old_signature(old[name][1][pin]):
                differing.append(f"{name}/{pin}")

    with open(tcl_path, "w") as out:
        out.write(f"# Generated by eco/netlist_patch.py from {old_path} and {new_path}; do not edit\n")
        for name in flops:
            out.write(f"patch_flop {{{name}}} {new[name][0]}\n")
        for name in gates:
            out.write(f"patch_cell {{{name}}} {new[name][0]}\n")
        for original, (local, master) in cells.items():
            out.write(f"patch_cell {local} {master}\n")
        for net, reference in nets.items():
            out.write(f"patch_net {reference.split()[1].rstrip('}')}\n")
        for inst, pin, reference in connections:
            out.write(f"patch_connect {{{inst}}} {pin} {reference}\n")

    with open(report_path, "w") as out:
        out.write(f"new flip-flops: {len(flops)}\n")
        out.write(f"new clock gates: {len(gates)}\n")
        out.write(f"new logic cells: {len(cells)}\n")
        out.write(f"new nets: {len(nets)}\n")
        out.write(f"taps on existing nets: {len(leaves)}\n")
        out.write(f"existing register inputs whose cone differs: {len(differing)}\n")
        out.write(f"existing registers that synthesis sized differently: {len(resized)}\n")
        for name in flops + gates:
            out.write(f"  added {name} {new[name][0]}\n")
        for leaf in sorted(leaves):
            out.write(f"  tap {leaf}\n")
        for item in resized:
            out.write(f"  sized {item}\n")
    print(f"{len(flops)} flip-flops, {len(gates)} clock gates, {len(cells)} logic cells, {len(leaves)} taps, "
          f"{len(differing)} existing register inputs with another cone")


if __name__ == "__main__":
    main()
