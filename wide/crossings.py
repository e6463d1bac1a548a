#!/usr/bin/env python3
"""Nets and bits that cross each SRAM stack of a placed or routed DEF, by unit.

A stack is a set of SRAMs whose x spans overlap, and its span runs from the west edge of its westmost SRAM to
the east edge of its eastmost one. A net crosses a stack when one of its pins lies west of that span and another
east of it. A pin inside the span (an SRAM's own pin, or a cell in the strip between the two SRAMs of a stack)
counts for neither side. A bit is a net together with the buffer and inverter nets that repeat it, from its
source to its last loads, so a signal that is repeated in the strip between the SRAMs still crosses once as a
bit, although no single net of it crosses. Both are charged to the unit of the bit's source, which is the
instance name's first level (u_lane_3), "top" for a named cell of the top level, and "port" for an input pin.
A synthesized cell without a name joins the unit of the nearest named cells that it feeds, as in the
floorplan's regions.
"""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--macro", required=True, help="the SRAM's LEF name")
parser.add_argument("--srams", type=int, required=True, help="SRAMs that the DEF must place")
parser.add_argument("--stacks", type=int, required=True, help="stacks that they must form")
parser.add_argument("--repeaters", default=r"^(BUF|HB|INV)", help="masters that repeat their one input")
parser.add_argument("--out", required=True, help="table of units by stack (TSV)")
args = parser.parse_args()


def fail(message):
    sys.exit(f"CROSSINGS FAIL: {message}")


# Cell and SRAM views
masters = {}
for lef in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            fail(f"{lef}: macro {name} has no size")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            rect = re.search(r"RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", pin_body)
            centre = None
            if rect:
                lx, ly, ux, uy = map(float, rect.groups())
                centre = ((lx + ux) / 2, (ly + uy) / 2)
            pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", centre)
        masters[name] = (float(size.group(1)), float(size.group(2)), pins)
if args.macro not in masters:
    fail(f"no LEF holds the SRAM {args.macro}")

# DEF sections
lines = open(args.def_file).read().split("\n")
units_line = next((line for line in lines if line.startswith("UNITS DISTANCE MICRONS ")), None)
if units_line is None:
    fail(f"{args.def_file}: no UNITS line")
scale = float(units_line.split()[3])


def section(keyword):
    start = next((index for index, line in enumerate(lines) if re.match(rf"^{keyword} \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {keyword}")), None)
    if start is None or end is None or end < start:
        fail(f"{args.def_file}: no complete {keyword} section, the file may be cut short")
    return int(lines[start].split()[1]), lines[start + 1:end]


if not any(line.startswith("END DESIGN") for line in lines[-5:]):
    fail(f"{args.def_file}: no END DESIGN at its end, the file is cut short")

# Components and their places
declared, body = section("COMPONENTS")
components = {}
place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")
for line in body:
    if not line.lstrip().startswith("- "):
        continue
    found = place.match(line)
    if not found:
        fail(f"unplaced or unread component: {line.strip()}")
    name, master, x, y, orient = found.groups()
    if master not in masters:
        fail(f"component {name}: no LEF holds {master}")
    components[name] = (master, int(x) / scale, int(y) / scale, orient)
if len(components) != declared:
    fail(f"COMPONENTS declares {declared} and lists {len(components)}")


def pin_x(name, pin):
    master, x, y, orient = components[name]
    width, height, pins = masters[master]
    if pin not in pins:
        fail(f"{name} ({master}) has no pin {pin}")
    centre = pins[pin][2] or (width / 2, height / 2)
    px, py = centre
    offset = {"N": px, "FS": px, "S": width - px, "FN": width - px,
              "E": height - py, "FW": height - py, "W": py, "FE": py}
    if orient not in offset:
        fail(f"{name}: orientation {orient}")
    return x + offset[orient]


# Ports
declared, body = section("PINS")
ports = {}
block = ""
for line in body:
    block += " " + line.strip()
    if not block.rstrip().endswith(";"):
        continue
    name = re.match(r"\s*- (\S+)", block)
    direction = re.search(r"\+ DIRECTION (\w+)", block)
    point = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
    if not name or not point:
        fail(f"unplaced or unread pin: {block.strip()[:100]}")
    ports[name.group(1)] = (direction.group(1) if direction else "INPUT", int(point.group(1)) / scale)
    block = ""
if len(ports) != declared:
    fail(f"PINS declares {declared} and lists {len(ports)}")

# Stacks from the placed SRAMs
srams = sorted((x, x + masters[master][0], name) for name, (master, x, y, orient) in components.items()
               if master == args.macro)
if len(srams) != args.srams:
    fail(f"{len(srams)} SRAMs {args.macro} placed, {args.srams} expected")
stacks = []
for lx, ux, name in srams:
    if stacks and lx < stacks[-1][1]:
        stacks[-1][1] = max(stacks[-1][1], ux)
        stacks[-1][2].append(name)
    else:
        stacks.append([lx, ux, [name]])
if len(stacks) != args.stacks:
    fail(f"the SRAMs form {len(stacks)} stacks, {args.stacks} expected")
stack_names = []
for lx, ux, names in stacks:
    numbers = [re.findall(r"\d+", name.replace(args.macro, "")) for name in names]
    stack_names.append("srams_" + "_".join(found[-1] if found else "x" for found in numbers))

# Nets: pins, driver and loads
declared, body = section("NETS")
nets = {}
net = None
connecting = False
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for line in body:
    text = line.strip()
    if text.startswith("- "):
        net = text.split()[1]
        if net in nets:
            fail(f"net {net} listed twice")
        nets[net] = []
        connecting = True
        text = text[2 + len(net):]
    if net is None:
        continue
    if connecting:
        head = text.split("+")[0].split(";")[0]
        for instance, pin in pair.findall(head):
            if instance != "PIN" and instance not in components:
                fail(f"net {net}: no component {instance}")
            if instance == "PIN" and pin not in ports:
                fail(f"net {net}: no pin {pin}")
            nets[net].append((instance, pin))
        if "+" in text or text.endswith(";"):
            connecting = False
    if text.endswith(";"):
        net = None
if len(nets) != declared:
    fail(f"NETS declares {declared} and lists {len(nets)}")

repeater = re.compile(args.repeaters)
driver_of = {}
loads_of = defaultdict(list)
net_inputs = defaultdict(list)
net_output = {}
for name, pins in nets.items():
    for instance, pin in pins:
        if instance == "PIN":
            if ports[pin][0] == "INPUT":
                driver_of[name] = (instance, pin)
            continue
        direction, use = masters[components[instance][0]][2][pin][:2]
        if use in ("POWER", "GROUND"):
            continue
        if direction == "OUTPUT":
            driver_of[name] = (instance, pin)
            net_output[instance] = name
        else:
            net_inputs[instance].append(name)
            loads_of[name].append(instance)


def is_repeater(instance):
    master = components[instance][0]
    return bool(repeater.match(master)) and len(net_inputs[instance]) == 1 and instance in net_output


# Units: named cells by their first level, unnamed ones by the named cells that they feed
def plain(name):
    return name.replace("\\", "")


unit_of = {}
frontier = []
for name in components:
    if re.fullmatch(r"_\d+_", name) or is_repeater(name) or masters[components[name][0]][2] == {}:
        continue
    clean = plain(name)
    unit_of[name] = clean.split(".")[0] if "." in clean else "top"
    frontier.append(name)
while frontier:
    following = []
    for instance in frontier:
        for input_net in net_inputs[instance]:
            source = driver_of.get(input_net)
            if source is None or source[0] == "PIN" or source[0] in unit_of:
                continue
            unit_of[source[0]] = unit_of[instance]
            following.append(source[0])
    frontier = following

# Bits: each net that no repeater drives, with the nets of the repeaters after it
root_of = {}
for name in nets:
    source = driver_of.get(name)
    if source is not None and source[0] != "PIN" and is_repeater(source[0]):
        continue
    stack = [name]
    while stack:
        current = stack.pop()
        root_of[current] = name
        for load in loads_of[current]:
            if is_repeater(load):
                stack.append(net_output[load])


def unit_of_net(name):
    source = driver_of.get(root_of.get(name, name))
    if source is None:
        return "undriven"
    if source[0] == "PIN":
        return "port"
    return unit_of.get(source[0], "unassigned")


def x_of(instance, pin):
    return ports[pin][1] if instance == "PIN" else pin_x(instance, pin)


net_span = {}
bit_span = {}
for name, pins in nets.items():
    places = []
    ends = []
    for instance, pin in pins:
        if instance != "PIN" and masters[components[instance][0]][2][pin][1] in ("POWER", "GROUND"):
            continue
        x = x_of(instance, pin)
        places.append(x)
        if instance == "PIN" or not is_repeater(instance):
            ends.append(x)
    if not places:
        continue
    net_span[name] = (min(places), max(places))
    root = root_of.get(name, name)
    if ends:
        low, high = bit_span.get(root, (ends[0], ends[0]))
        bit_span[root] = (min(low, min(ends)), max(high, max(ends)))

# Counts by unit and stack
net_count = defaultdict(int)
bit_count = defaultdict(int)
for index, (lx, ux, names) in enumerate(stacks):
    for name, (low, high) in net_span.items():
        if low < lx and high > ux:
            net_count[unit_of_net(name), index] += 1
    for root, (low, high) in bit_span.items():
        if low < lx and high > ux:
            bit_count[unit_of_net(root), index] += 1
if not net_count and not bit_count:
    fail("no net crosses any stack, which no connected layout of this floorplan allows")

units = sorted({unit for unit, index in list(net_count) + list(bit_count)},
               key=lambda unit: -sum(bit_count[unit, index] for index in range(len(stacks))))
with open(args.out, "w") as table:
    table.write("unit\tstack\tstack_lx_um\tstack_ux_um\tnets\tbits\n")
    for unit in units + ["all"]:
        for index, (lx, ux, names) in enumerate(stacks):
            if unit == "all":
                nets_here = sum(count for (key, where), count in net_count.items() if where == index)
                bits_here = sum(count for (key, where), count in bit_count.items() if where == index)
            else:
                nets_here = net_count[unit, index]
                bits_here = bit_count[unit, index]
            table.write(f"{unit}\t{stack_names[index]}\t{lx:.3f}\t{ux:.3f}\t{nets_here}\t{bits_here}\n")

# Printed table, nets / bits
for index, (lx, ux, names) in enumerate(stacks):
    print(f"{stack_names[index]}: x {lx:.2f} to {ux:.2f} um, {len(names)} SRAMs")
header = f"{'unit':<18}" + "".join(f"{name:>16}" for name in stack_names) + f"{'all stacks':>16}"
print(header)
print("-" * len(header))
for unit in units + ["all"]:
    cells = []
    for index in range(len(stacks)):
        if unit == "all":
            nets_here = sum(count for (key, where), count in net_count.items() if where == index)
            bits_here = sum(count for (key, where), count in bit_count.items() if where == index)
        else:
            nets_here, bits_here = net_count[unit, index], bit_count[unit, index]
        cells.append((nets_here, bits_here))
    total = (sum(cell[0] for cell in cells), sum(cell[1] for cell in cells))
    print(f"{unit:<18}" + "".join(f"{f'{n} / {b}':>16}" for n, b in cells + [total]))
print(f"CROSSINGS {args.def_file}: {sum(net_count.values())} nets and {sum(bit_count.values())} bits "
      f"cross the {len(stacks)} stacks (nets / bits above)")
