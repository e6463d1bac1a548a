#!/usr/bin/env python3
"""Give each gate of the ECO 3 cone a spare cell of the 1.2 layout and write the spare map."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cone", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def rows(path):
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line and not line.startswith("#"):
                yield line.split("\t")


# Spare plan: prefix, types and island names
prefix = None
types = {}
islands = []
for fields in rows(args.plan):
    if fields[0] == "prefix":
        prefix = fields[1]
    elif fields[0] == "cell":
        types[fields[1]] = fields[2]
    elif fields[0] == "island":
        islands.append(fields[1])
if prefix is None or not types or not islands:
    sys.exit(f"{args.plan}: no prefix, cell types or islands")

# Cone
gates = []
loads = []
for fields in rows(args.cone):
    if fields[0] == "gate" and len(fields) == 5:
        name, kind, output, inputs = fields[1:]
        if kind not in types:
            sys.exit(f"{args.cone}: gate {name} has an unknown type {kind}")
        pins = [item.split("=", 1) for item in inputs.split()]
        gates.append({"name": name, "type": kind, "output": output, "inputs": pins})
    elif fields[0] == "load" and len(fields) == 3:
        loads.append((fields[1], fields[2]))
    else:
        sys.exit(f"{args.cone}: unreadable line: {fields}")

# Master sizes
sizes = {}
for path in args.lef:
    with open(path) as handle:
        master = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# Placed cells of 1.2, by centre
with open(args.def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
centre = {}
master_of = {}
for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    name = name.replace("\\", "")
    width, height = sizes.get(master, (0.0, 0.0))
    centre[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
    master_of[name] = master


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cell_of(source):
    if "/" not in source:
        return None
    cell = source.rsplit("/", 1)[0]
    if cell not in centre:
        sys.exit(f"{args.cone}: no placed cell {cell} in {args.def_file}")
    return cell


# Registers and cells of 1.2 that each gate joins: its driving pins, and the pins that its output reaches
joined = {}
for gate in gates:
    cells = {cell_of(source) for _, source in gate["inputs"]} - {None}
    cells |= {cell_of(pin) for pin, net in loads if net == gate["output"]}
    joined[gate["name"]] = cells
drivers = {gate["output"]: gate["name"] for gate in gates}
neighbours = {gate["name"]: set() for gate in gates}
for gate in gates:
    for _, source in gate["inputs"]:
        if source in drivers:
            neighbours[gate["name"]].add(drivers[source])
            neighbours[drivers[source]].add(gate["name"])

# Free spares by type
free = {kind: [] for kind in types}
pattern = re.compile(re.escape(prefix) + r"(.+)_(" + "|".join(map(re.escape, types)) + r")_(\d+)$")
for name in centre:
    match = pattern.match(name)
    if match and match.group(1) in islands:
        free[match.group(2)].append(name)
for kind in free:
    free[kind].sort()

# Gates that join 1.2 cells take the free spare nearest to the middle of those cells; then the gates between
# spares take the one nearest to the middle of the spares they join
chosen = {}
for rank in (0, 1):
    for gate in gates:
        name = gate["name"]
        if name in chosen or (rank == 0) != bool(joined[name]):
            continue
        anchors = [centre[cell] for cell in joined[name]] or [centre[chosen[other]] for other in neighbours[name]
                                                               if other in chosen]
        if not anchors:
            sys.exit(f"gate {name} joins nothing placed")
        middle = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
        if not free[gate["type"]]:
            sys.exit(f"no {gate['type']} spare left for {name}")
        spare = min(free[gate["type"]], key=lambda cell: (distance(centre[cell], middle), cell))
        free[gate["type"]].remove(spare)
        chosen[name] = spare

with open(args.out, "w") as out:
    out.write("# ECO 3 spare map, written by eco3/choose_spares.py from eco3/cone.tsv and the 1.2 DEF. Read by the\n")
    out.write("# ECO 3 stage and the spare check. DISTANCE_UM is Manhattan, centre to centre, from the spare to the\n")
    out.write("# farthest 1.2 cell that the gate joins, or to the farthest spare for a gate between spares.\n")
    out.write("#\n# gate\tNAME\tSPARE\tTYPE\tISLAND\tOUTPUT NET\tINPUTS\tDISTANCE_UM\n")
    for gate in gates:
        name = gate["name"]
        spare = chosen[name]
        targets = [centre[cell] for cell in joined[name]] or [centre[chosen[other]] for other in neighbours[name]]
        far = max(distance(centre[spare], point) for point in targets)
        island = pattern.match(spare).group(1)
        inputs = " ".join(f"{pin}={source}" for pin, source in gate["inputs"])
        out.write(f"gate\t{name}\t{spare}\t{gate['type']}\t{island}\t{gate['output']}\t{inputs}\t{far:.1f}\n")
    out.write("#\n# load\tPIN\tNET\n")
    for pin, net in loads:
        out.write(f"load\t{pin}\t{net}\n")
