#!/usr/bin/env python3
"""Spare cells of the routed block against their plan, on the final DEF, netlist and chain table."""
import argparse
import collections
import math
import re
import sys
import traceback

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--list", dest="list_file")
parser.add_argument("--start-def", dest="start_def")
parser.add_argument("--near-um", dest="near_um", type=float, default=0.1)
parser.add_argument("--map", dest="map_file")
args = parser.parse_args()

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


def stop(message):
    print(f"FAIL inputs: {message}")
    print("CHECK SPARES FAIL")
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except FileNotFoundError:
        stop(f"{path} is missing")
    except OSError as error:
        stop(f"{path} cannot be read ({error.strerror})")


# A crash is reported like any other failure, so that it is never taken for a pass
def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"FAIL inputs: the check stopped on {kind.__name__}: {value}")
    print("CHECK SPARES FAIL")


sys.excepthook = crash


def report(item, problems, passed, shown=5):
    """One FAIL line per problem, up to a few, or else the pass line."""
    for problem in problems[:shown]:
        fail(item, problem)
    if len(problems) > shown:
        fail(item, f"{len(problems) - shown} more like these")
    if not problems:
        print(f"pass {item}: {passed}")


# Plan
plan_text = read(args.plan)
settings = {}
types = {}
islands = {}
for number, line in enumerate(plan_text.splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    try:
        if fields[0] in ("prefix", "clock") and len(fields) == 2:
            settings[fields[0]] = fields[1]
        elif fields[0] == "tie" and len(fields) == 3:
            settings["tie"] = (fields[1], int(fields[2]))
        elif fields[0] == "distance_um" and len(fields) == 2:
            settings["distance_um"] = float(fields[1])
        elif fields[0] == "cell" and len(fields) == 4:
            types[fields[1]] = (fields[2], int(fields[3]))
        elif fields[0] == "island" and len(fields) == 8:
            islands[fields[1]] = tuple(float(value) for value in fields[4:8])
        else:
            raise ValueError
    except ValueError:
        stop(f"{args.plan}:{number}: unparsed line")
missing = {"prefix", "tie", "distance_um", "clock"} - set(settings)
if missing or not types or not islands:
    stop(f"{args.plan} lacks {', '.join(sorted(missing)) or 'cell or island lines'}")
prefix = settings["prefix"]
tie_master, tie_limit = settings["tie"]
if "tie" in types or tie_limit < 1:
    stop(f"{args.plan}: a cell type named tie, or a tie load limit below 1")
if settings["clock"] != "tie":
    stop(f"{args.plan}: clock rule {settings['clock']} is not known")
name_pattern = re.compile(
    re.escape(prefix)
    + "(" + "|".join(re.escape(island) for island in islands) + ")_"
    + "(" + "|".join(re.escape(kind) for kind in list(types) + ["tie"]) + r")_(\d+)$"
)
type_order = list(types) + ["tie"]
island_order = list(islands)

# Spare map of a later ECO
gates = []
load_pins = []
if args.map_file:
    if not args.start_def:
        stop("--map needs --start-def, the layout whose spares the map rewires")
    for number, line in enumerate(read(args.map_file).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "gate" and len(fields) == 8:
                float(fields[7])
                inputs = []
                for item in fields[6].split():
                    pin, source = item.split("=")
                    if not pin or not source or source.startswith("/") or source.endswith("/"):
                        raise ValueError
                    inputs.append((pin, tuple(source.rsplit("/", 1)) if "/" in source else source))
                if not inputs:
                    raise ValueError
                gates.append({"name": fields[1], "spare": fields[2], "type": fields[3], "island": fields[4],
                              "output": fields[5], "inputs": inputs})
            elif fields[0] == "load" and len(fields) == 3 and "/" in fields[1] and fields[2]:
                load_pins.append((tuple(fields[1].rsplit("/", 1)), fields[2]))
            else:
                raise ValueError
        except ValueError:
            stop(f"{args.map_file}:{number}: unparsed line")
    if not gates:
        stop(f"{args.map_file} maps no gate")
used = {gate["spare"]: gate for gate in gates}

# Cell library: size and signal pins of every master
sizes = {}
directions = {}
for lef in args.lef:
    macro = None
    pin = None
    pin_direction = None
    pin_use = "SIGNAL"
    for line in read(lef).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            directions[macro] = {}
        elif macro is None:
            continue
        elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) > 1:
            pin, pin_direction, pin_use = words[1], None, "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            pin_direction = words[1]
        elif pin and words[0] == "USE":
            pin_use = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            if pin_use not in ("POWER", "GROUND"):
                directions[macro][pin] = pin_direction
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
for master in [tie_master] + [master for master, count in types.values()]:
    if master not in sizes or not directions.get(master):
        stop(f"{master} is in no LEF given")
    if None in directions[master].values():
        stop(f"{master}: a pin without a direction")
tie_outputs = [pin for pin, direction in directions[tie_master].items() if direction == "OUTPUT"]
if len(tie_outputs) != 1:
    stop(f"{tie_master} has {len(tie_outputs)} outputs, expected one")
tie_output = tie_outputs[0]


def pins_of(master, direction):
    return [pin for pin, pin_direction in directions.get(master, {}).items() if pin_direction == direction]


# Each island's spare inputs decide its number of tie cells
island_inputs = sum(count * len(pins_of(master, "INPUT")) for master, count in types.values())
ties_per_island = math.ceil(island_inputs / tie_limit)
planned = dict(types)
planned["tie"] = (tie_master, ties_per_island)

# DEF: placed components and net connections
def_text = read(args.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.MULTILINE)
if not units:
    stop(f"{args.def_file} has no UNITS line")
dbu = float(units.group(1))


def section(name):
    start = re.search(rf"^{name} (\d+) ;$", def_text, re.MULTILINE)
    end = def_text.find(f"\nEND {name}\n", start.end() if start else 0)
    if not start or end < 0:
        stop(f"{args.def_file} has no {name} section")
    statements = [statement.strip() for statement in def_text[start.end():end].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(start.group(1)):
        stop(f"{args.def_file}: {len(statements)} {name} statements, the header gives {start.group(1)}")
    return statements


def unescape(name):
    return name.replace("\\", "")


def routing_of(statement):
    """A net's wiring, with spacing made uniform, from its first routing keyword on."""
    found = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    return " ".join(statement[found.start():].split()) if found else ""


components = {}
placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
for statement in section("COMPONENTS"):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        stop(f"{args.def_file}: unparsed component: {statement[:80]}")
    placed = placement.search(statement)
    location = (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu, placed.group(4)) if placed else None
    components[unescape(words[1])] = (words[2], location)

def_nets = {}
def_routing = {}
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for statement in section("NETS"):
    words = statement.split(None, 2)
    if len(words) < 2 or words[0] != "-":
        stop(f"{args.def_file}: unparsed net: {statement[:80]}")
    pairs = connection.findall(re.split(r"\s\+\s", statement + " ", maxsplit=1)[0])
    def_nets[unescape(words[1])] = [(unescape(instance), pin) for instance, pin in pairs]
    def_routing[unescape(words[1])] = routing_of(statement)
if not components:
    stop(f"{args.def_file} holds no components")

# Netlist: cells with their pins, and the nets that reach a port
netlist_text = read(args.netlist)
netlist_cells = {}
statement_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
for master, instance, body in statement_pattern.findall(netlist_text):
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {}
    for pin, net in pin_pattern.findall(body):
        net = net.strip()
        pins[pin] = net[1:] if net.startswith("\\") else net
    netlist_cells[instance.strip().lstrip("\\")] = (master, pins)
if not netlist_cells:
    stop(f"{args.netlist} holds no cells")
port_nets = set()
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", netlist_text,
                                          re.MULTILINE):
    for name in names.split(","):
        name = name.strip().lstrip("\\")
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            port_nets.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            port_nets.add(name)
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist_text, re.MULTILINE):
    port_nets.update((left.lstrip("\\"), right.lstrip("\\")))
netlist_nets = collections.defaultdict(list)
for instance, (master, pins) in netlist_cells.items():
    for pin, net in pins.items():
        if net:
            netlist_nets[net].append((instance, pin))

# Spares and tie cells by name
def_spares = {}
unnamed = []
for name, (master, location) in components.items():
    if not name.startswith(prefix):
        continue
    match = name_pattern.match(name)
    if match:
        def_spares[name] = (match.group(1), match.group(2), int(match.group(3)), master, location)
    else:
        unnamed.append(name)
netlist_spares = {name: master for name, (master, pins) in netlist_cells.items() if name.startswith(prefix)}
if not def_spares:
    stop(f"no instance named {prefix}* in {args.def_file}")


def order(name):
    island, kind, index = def_spares[name][:3]
    return island_order.index(island), type_order.index(kind), index


spare_names = sorted((name for name in def_spares if def_spares[name][1] != "tie"), key=order)
tie_names = sorted((name for name in def_spares if def_spares[name][1] == "tie"), key=order)
idle_names = [name for name in spare_names if name not in used]

# Count
problems = [f"{name} does not follow {prefix}<island>_<type>_<index>" for name in sorted(unnamed)]
found = collections.defaultdict(list)
for name, (island, kind, index, master, location) in def_spares.items():
    found[island, kind].append(index)
    if master != planned[kind][0]:
        problems.append(f"{name} is a {master}, planned {planned[kind][0]}")
for island in island_order:
    for kind in type_order:
        indices = sorted(found[island, kind])
        if indices != list(range(planned[kind][1])):
            problems.append(f"island {island}: {kind} indices {indices[:12]}, planned 0 to {planned[kind][1] - 1}")
used_by_type = collections.Counter(gate["type"] for gate in gates)
columns = f" {'used':>8} {'left':>8}" if gates else ""
print(f"{'type':<12} {'master':<24} {'planned':>8} {'found':>8}{columns}")
for kind in type_order:
    total = sum(len(found[island, kind]) for island in island_order)
    columns = f" {used_by_type[kind]:>8} {total - used_by_type[kind]:>8}" if gates else ""
    print(f"{kind:<12} {planned[kind][0]:<24} {planned[kind][1] * len(islands):>8} {total:>8}{columns}")
planned_total = sum(count for master, count in planned.values()) * len(islands)
columns = f" {len(gates):>8} {len(def_spares) - len(gates):>8}" if gates else ""
print(f"{'total':<12} {'':<24} {planned_total:>8} {len(def_spares):>8}{columns}")
report("count", problems, f"{len(spare_names)} spares and {len(tie_names)} tie cells in {len(islands)} islands, "
       f"{ties_per_island} ties of {island_inputs} inputs in each (limit {tie_limit} loads)")


# Start layout, read once when needed
start_layouts = []


def start_layout():
    if not start_layouts:
        start_text = read(args.start_def)
        start = re.search(r"^NETS (\d+) ;$", start_text, re.MULTILINE)
        end = start_text.find("\nEND NETS\n", start.end() if start else 0)
        if not start or end < 0:
            stop(f"{args.start_def} has no NETS section")
        wiring = {}
        members = {}
        for statement in start_text[start.end():end].split(";"):
            words = statement.split(None, 2)
            if len(words) >= 2 and words[0] == "-":
                wiring[unescape(words[1])] = routing_of(statement)
                pairs = connection.findall(re.split(r"\s\+\s", statement + " ", maxsplit=1)[0])
                members[unescape(words[1])] = {(unescape(instance), pin) for instance, pin in pairs}
        if len(wiring) != int(start.group(1)):
            stop(f"{args.start_def}: {len(wiring)} nets, the header gives {start.group(1)}")
        start_layouts.append((wiring, members))
    return start_layouts[0]


# Used spares against the map, in both the netlist and the DEF
if gates:
    def_pin_net = {pair: net for net, members in def_nets.items() for pair in members}
    outputs = {gate["output"] for gate in gates}

    def pin_net(source, instance, pin):
        if source == "netlist":
            return netlist_cells.get(instance, ("", {}))[1].get(pin) or None
        return def_pin_net.get((instance, pin))

    def label(source):
        return "/".join(source) if isinstance(source, tuple) else source

    problems = []
    seen_outputs = collections.Counter(gate["output"] for gate in gates)
    seen_spares = collections.Counter(gate["spare"] for gate in gates)
    for gate in gates:
        name, spare, kind = gate["name"], gate["spare"], gate["type"]
        if seen_spares[spare] > 1 or seen_outputs[gate["output"]] > 1:
            problems.append(f"{name}: {spare} or {gate['output']} is named by more than one gate of the map")
        if spare not in def_spares or def_spares[spare][1] == "tie":
            problems.append(f"{name}: {spare} is not a spare of the DEF")
            continue
        island, spare_kind, index, master, location = def_spares[spare]
        if kind != spare_kind or gate["island"] != island:
            problems.append(f"{name}: {spare} is a {spare_kind} of {island}, "
                            f"the map gives a {kind} of {gate['island']}")
            continue
        planned_master = planned[kind][0]
        for source, found_master in (("netlist", netlist_spares.get(spare)), ("DEF", master)):
            if found_master != planned_master:
                problems.append(f"{source}: {name}: {spare} is a {found_master or 'missing cell'}, "
                                f"planned {planned_master}")
        output_pins = pins_of(planned_master, "OUTPUT")
        input_pins = pins_of(planned_master, "INPUT")
        mapped = [pin for pin, source in gate["inputs"]]
        if len(output_pins) != 1 or sorted(mapped) != sorted(input_pins):
            problems.append(f"{name}: the map gives pins {' '.join(mapped)}, {planned_master} has inputs "
                            f"{' '.join(input_pins)} and {len(output_pins)} outputs")
            continue
        for pin, source in gate["inputs"]:
            if not isinstance(source, tuple) and source not in outputs:
                problems.append(f"{name}: {spare} {pin} takes {source}, which no gate of the map drives")
        for source in ("netlist", "DEF"):
            net = pin_net(source, spare, output_pins[0])
            if net != gate["output"]:
                problems.append(f"{source}: {name}: {spare} {output_pins[0]} drives {net or 'no net'}, "
                                f"not {gate['output']}")
            ties = {pin_net(source, tie, tie_output) for tie in tie_names}
            for pin, driver in gate["inputs"]:
                net = pin_net(source, spare, pin)
                wanted = pin_net(source, *driver) if isinstance(driver, tuple) else driver
                if not net:
                    problems.append(f"{source}: {name}: {spare} {pin} is not connected")
                elif net in ties:
                    problems.append(f"{source}: {name}: {spare} {pin} is still on the tie net {net}")
                elif not wanted:
                    problems.append(f"{source}: {name}: the source {label(driver)} of {spare} {pin} has no net")
                elif net != wanted:
                    problems.append(f"{source}: {name}: {spare} {pin} is on {net}, not on {wanted} "
                                    f"of {label(driver)}")
    report("gates", problems, f"{len(gates)} spares take the gates of the map, each with the planned master, its "
           "output on the named net and every input on the net of its source, in the netlist and the DEF")

    problems = []
    for (instance, pin), net in load_pins:
        if net not in outputs:
            problems.append(f"{instance} {pin} moves to {net}, which no gate of the map drives")
        for source in ("netlist", "DEF"):
            found_net = pin_net(source, instance, pin)
            if found_net != net:
                problems.append(f"{source}: {instance} {pin} is on {found_net or 'no net'}, not on {net}")
    report("loads", problems, f"{len(load_pins)} register pins on the outputs that the map gives them, "
           "in the netlist and the DEF")

    # Pins of each net as the map turns the start layout into this one
    start_members = start_layout()[1]
    start_pin_net = {pair: net for net, members in start_members.items() for pair in members}
    expected = {}

    def pins_after(net):
        if net not in expected:
            expected[net] = set(start_members.get(net, ()))
        return expected[net]

    problems = []
    source_nets = set()
    old_load_nets = set()
    tie_nets_lost = set()
    for gate in gates:
        spare = gate["spare"]
        if spare not in def_spares or def_spares[spare][1] != gate["type"]:
            continue
        master = planned[gate["type"]][0]
        for pin in pins_of(master, "INPUT"):
            old = start_pin_net.get((spare, pin))
            if old is None:
                problems.append(f"{spare} {pin} is on no net of the start layout")
                continue
            pins_after(old).discard((spare, pin))
            tie_nets_lost.add(old)
        for pin, source in gate["inputs"]:
            net = start_pin_net.get(source) if isinstance(source, tuple) else source
            if net is None:
                problems.append(f"the source {label(source)} of {spare} {pin} is on no net of the start layout")
                continue
            pins_after(net).add((spare, pin))
            if isinstance(source, tuple):
                source_nets.add(net)
        for pin in pins_of(master, "OUTPUT"):
            pins_after(gate["output"]).add((spare, pin))
    for (instance, pin), net in load_pins:
        old = start_pin_net.get((instance, pin))
        if old is None:
            problems.append(f"{instance} {pin} is on no net of the start layout")
            continue
        pins_after(old).discard((instance, pin))
        pins_after(net).add((instance, pin))
        old_load_nets.add(old)
    new_nets = set(expected) - set(start_members)

    def listing(pairs):
        names = sorted(" ".join(pair) for pair in pairs)
        return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")

    def compare(source, net, found, wanted):
        if found - wanted:
            problems.append(f"{source}: {net} also holds {listing(found - wanted)}, which the map does not name")
        if wanted - found:
            problems.append(f"{source}: {net} lacks {listing(wanted - found)} of the map or the start layout")

    for net in sorted(set(start_members) | set(def_nets)):
        wanted = expected.get(net, start_members.get(net))
        if wanted is None:
            problems.append(f"DEF: {net} is a new net that the map does not name")
        elif net not in def_nets:
            problems.append(f"DEF: {net} is missing")
        else:
            compare("DEF", net, set(def_nets[net]), wanted)

    # The start netlist is not read, so only the netlist's nets that touch a spare or the map are compared
    touching = set(expected)
    for name in def_spares:
        touching.update(net for net in netlist_cells.get(name, ("", {}))[1].values() if net)
    for net in sorted(touching):
        wanted = expected.get(net, start_members.get(net))
        if wanted is None:
            problems.append(f"netlist: {net} is a new net that the map does not name")
        else:
            compare("netlist", net, set(netlist_nets.get(net, ())), {pair for pair in wanted if pair[0] != "PIN"})
    report("rewiring", problems, f"the pins of the DEF differ from the start layout only as the map says, on "
           f"{len(new_nets)} new nets, {len(source_nets)} source nets, {len(old_load_nets)} old load nets and "
           f"{len(tie_nets_lost)} tie nets; the netlist holds the same pins on the {len(touching)} nets that touch "
           "a spare or the map")


# Ties and clock pins, in both the netlist and the DEF
def connections(source):
    """Pin to net of every spare and tie cell, and the pins on each net, from the netlist or the DEF."""
    if source == "netlist":
        pins = {name: dict(netlist_cells[name][1]) for name in def_spares if name in netlist_cells}
        return pins, netlist_nets
    pins = {name: {} for name in def_spares}
    for net, members in def_nets.items():
        for instance, pin in members:
            if instance in pins:
                pins[instance][pin] = net
    return pins, def_nets


tie_problems = []
clock_problems = []
output_problems = []
load_counts = []
empty_ties = set()
for source in ("netlist", "DEF"):
    pins, nets = connections(source)
    tie_nets = {}
    misnamed = []
    for tie in tie_names:
        net = pins.get(tie, {}).get(tie_output)
        if not net:
            tie_problems.append(f"{source}: {tie} drives no net")
            continue
        # A net can't share its cell's name in every netlist reader, so tie net k is named low_k
        if net != tie.replace("_tie_", "_low_"):
            misnamed.append(f"{tie} drives {net}")
        tie_nets[net] = tie
        loads = [member for member in nets.get(net, []) if member != (tie, tie_output)]
        load_counts.append(len(loads))
        if gates and not loads:
            empty_ties.add(f"{tie} ({net})")
        if len(loads) > tie_limit:
            tie_problems.append(f"{source}: {net} holds {len(loads)} loads, limit {tie_limit}")
        if source == "netlist" and net in port_nets:
            tie_problems.append(f"{source}: {net} reaches a port")
        for instance, pin in loads:
            if instance not in def_spares or def_spares[instance][1] == "tie":
                tie_problems.append(f"{source}: {net} also reaches {instance} {pin}")
            elif instance in used:
                tie_problems.append(f"{source}: {net} still reaches {instance} {pin}, which the map uses")
            elif def_spares[instance][0] != def_spares[tie][0]:
                tie_problems.append(f"{source}: {net} of {def_spares[tie][0]} reaches {instance} of another island")
            elif directions[def_spares[instance][3]].get(pin) != "INPUT":
                tie_problems.append(f"{source}: {net} reaches {instance} {pin}, which is not an input")
    if misnamed:
        tie_problems.append(f"{source}: {len(misnamed)} tie nets are not named after their tie cells, "
                            f"such as {misnamed[0]}")
    for name in idle_names:
        island, kind, index, master, location = def_spares[name]
        if name not in pins:
            tie_problems.append(f"{source}: {name} is missing")
            continue
        for pin in pins_of(master, "INPUT"):
            net = pins[name].get(pin)
            driver = tie_nets.get(net)
            if not net:
                tie_problems.append(f"{source}: {name} {pin} is not connected")
            elif driver is None:
                tie_problems.append(f"{source}: {name} {pin} is on {net}, which no tie cell of the spares drives")
            elif def_spares[driver][0] != island:
                tie_problems.append(f"{source}: {name} {pin} is on {net}, a tie net of island {def_spares[driver][0]}")
            if pin == "CLK" and (not net or driver is None or def_spares[driver][0] != island):
                clock_problems.append(f"{source}: {name} CLK is on {net or 'no net'}, not on a tie net of {island}")
        for pin in pins_of(master, "OUTPUT"):
            net = pins[name].get(pin)
            if not net:
                continue
            others = [member for member in nets.get(net, []) if member != (name, pin)]
            if others or (source == "netlist" and net in port_nets):
                load = " ".join(others[0]) if others else "a port"
                output_problems.append(f"{source}: {name} {pin} drives {net}, which reaches {load}")
inputs_total = island_inputs * len(islands)
if gates:
    inputs_total -= sum(len(pins_of(planned[gate["type"]][0], "INPUT")) for gate in gates if gate["type"] in planned)
    load_counts = [count for count in load_counts if count]
report("ties", tie_problems,
       f"{inputs_total} {'idle ' if gates else ''}spare inputs on {len(tie_names)} tie nets of their own islands, "
       f"{min(load_counts, default=0)} to {max(load_counts, default=0)} loads each (limit {tie_limit}), "
       "in the netlist and the DEF")
# A tie cell whose inputs all went to the map stays in place with its output open, like an idle spare
if empty_ties:
    print(f"tie cells without inputs: {', '.join(sorted(empty_ties))}")
report("outputs", output_problems, f"no {'idle ' if gates else ''}spare output drives a load, "
       "in the netlist and the DEF")

# Scan
chain_text = read(args.chains)
chain_flops = []
for number, line in enumerate(chain_text.splitlines(), 1):
    if not line.strip() or line.startswith("#") or line.startswith("chain\t"):
        continue
    fields = line.split("\t")
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
        stop(f"{args.chains}:{number}: unparsed line")
    chain_flops.append(unescape(fields[2]))
if not chain_flops:
    stop(f"{args.chains} lists no flop")
chain_nets = {net for net in port_nets if net.startswith(("scan_in[", "scan_out["))}
queue = []
scan_problems = [f"{name} is on a chain in {args.chains}" for name in chain_flops
                 if name.startswith(prefix) and name not in used]
for name in chain_flops:
    if name not in netlist_cells:
        scan_problems.append(f"{name} of the chain table is not in the netlist")
        continue
    pins = netlist_cells[name][1]
    chain_nets.add(pins.get("SI", ""))
    queue.append(pins.get("QN", ""))
# Chain nets run on through buffers and inverters to the next SI
while queue:
    net = queue.pop()
    if not net or net in chain_nets:
        continue
    chain_nets.add(net)
    for instance, pin in netlist_nets.get(net, []):
        master, pins = netlist_cells[instance]
        if pin == "A" and re.match(r"(BUF|HB\d|INV|CKINV)", master) and not instance.startswith(prefix):
            queue.append(pins.get("Y", ""))
chain_nets.discard("")
spare_flops = [name for name in idle_names if "SI" in directions[def_spares[name][3]]]
for name in spare_flops:
    for pin in ("SI", "QN"):
        net = netlist_cells.get(name, ("", {}))[1].get(pin)
        if net in chain_nets:
            scan_problems.append(f"{name} {pin} is on the chain net {net}")
report("scan", scan_problems, f"{len(spare_flops)} spare flops, none in the {len(chain_flops)} chain positions "
       f"and none with SI or QN on the {len(chain_nets)} nets that the chains reach")

clocked = [name for name in idle_names if "CLK" in directions[def_spares[name][3]]]
if not clocked:
    clock_problems.append("no spare with a CLK pin")
report("clock", clock_problems, f"CLK of {len(clocked)} spare flops and clock gates on tie nets of their islands, "
       "in the netlist and the DEF")


# Regions
def box(master, location):
    """Cell box in um from its DEF origin, with width and height swapped for the quarter turns."""
    x, y, orientation = location
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


region_problems = []
for name in spare_names + tie_names:
    island, kind, index, master, location = def_spares[name]
    if location is None:
        region_problems.append(f"{name} is not placed")
        continue
    if master not in sizes:
        region_problems.append(f"{name}: {master} is in no LEF given")
        continue
    low_x, low_y, high_x, high_y = islands[island]
    x0, y0, x1, y1 = box(master, location)
    if x0 < low_x or y0 < low_y or x1 > high_x or y1 > high_y:
        region_problems.append(f"{name} spans ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), outside {island} "
                               f"({low_x}, {low_y}) to ({high_x}, {high_y})")
report("regions", region_problems, f"{len(spare_names) + len(tie_names)} spare and tie cells inside their islands")

# Distance
# Logic cells are every placed component but taps, fill, decaps, SRAMs and the spares themselves.
centres = {}
unknown = set()
for name, (master, location) in components.items():
    if location is None or name in def_spares or master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")):
        continue
    if master not in sizes:
        unknown.add(master)
        continue
    x0, y0, x1, y1 = box(master, location)
    centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
if unknown:
    stop(f"{len(unknown)} masters of the DEF are in no LEF given, such as {sorted(unknown)[0]}")
limit = settings["distance_um"]
unmet = []
for kind in types:
    spares = []
    for name in idle_names:
        island, spare_kind, index, master, location = def_spares[name]
        if spare_kind == kind and location is not None:
            x0, y0, x1, y1 = box(master, location)
            spares.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
    if not spares and centres and used_by_type[kind]:
        unmet.append(kind)
        print(f"UNMET distance/{kind}: no {kind} spare is left")
        continue
    if not spares or not centres:
        fail(f"distance/{kind}", f"{len(spares)} placed spares and {len(centres)} logic cells to measure")
        continue
    worst = (-1.0, "", "")
    beyond = 0
    for cell, (x, y) in centres.items():
        distance, spare = min((abs(x - sx) + abs(y - sy), name) for name, sx, sy in spares)
        if distance > limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, cell, spare)
    distance, cell, spare = worst
    line = f"worst {distance:.1f} um from {cell} to {spare}, {len(centres)} logic cells measured (limit {limit:g} um)"
    if beyond and used_by_type[kind]:
        unmet.append(kind)
        print(f"UNMET distance/{kind}: {beyond} cells beyond the limit with {len(spares)} spares left; {line}")
    elif beyond:
        fail(f"distance/{kind}", f"{beyond} cells beyond the limit; {line}")
    else:
        print(f"pass distance/{kind}: {line}")
# Spares that a fix used up leave the rule unmet for their types. That is expected and does not fail the check, but
# it is stated on a line of its own for whoever plans the next fix.
if unmet:
    print(f"UNMET distance: {', '.join(unmet)}; the spares left of these types no longer lie within {limit:g} um "
          "of every logic cell, because the map used spares of them")

# Wires of the start layout that the ECO disturbed
# Every start net whose wiring changed must have a wire on M1 to M3 within near_um of a spare or tie cell; the
# router may move those to reach the new pins, and nothing else. After a map, the nets of the fix change as well,
# and the other nets may move only near a used spare or a register whose pin moved.
if args.start_def:
    start_routing = start_layout()[0]
    margin = args.near_um
    boxes = []
    rewired = {instance for (instance, pin), net in load_pins}
    near_cells = [(name, def_spares[name][3], def_spares[name][4]) for name in def_spares
                  if not gates or name in used]
    near_cells += [(name, components[name][0], components[name][1]) for name in sorted(rewired) if name in components]
    for name, master, location in near_cells:
        if location is not None:
            x0, y0, x1, y1 = box(master, location)
            boxes.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    segment = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)(?:\s+\d+)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")

    def near_spare(wiring):
        for layer, points in segment.findall(wiring):
            if layer not in ("M1", "M2", "M3"):
                continue
            xs, ys = [], []
            for x, y in point.findall(points):
                xs.append(xs[-1] if x == "*" else int(x) / dbu)
                ys.append(ys[-1] if y == "*" else int(y) / dbu)
            low_x, high_x, low_y, high_y = min(xs), max(xs), min(ys), max(ys)
            for x0, y0, x1, y1 in boxes:
                if low_x <= x1 and high_x >= x0 and low_y <= y1 and high_y >= y0:
                    return True
        return False

    near = {net for net, wiring in start_routing.items() if near_spare(wiring)}
    changed = {net for net, wiring in start_routing.items() if net in def_routing and def_routing[net] != wiring}
    gone = sorted(set(start_routing) - set(def_routing))
    new = sorted(set(def_routing) - set(start_routing))
    problems = [f"{net} is in the start layout only" for net in gone]
    if not gates:
        problems += [f"{net} was routed again but has no wire on M1 to M3 within {margin:g} um of a spare"
                     for net in sorted(changed - near)]
        report("disturbed", problems, f"{len(changed)} start nets routed again, each with a wire on M1 to M3 within "
               f"{margin:g} um of a spare or tie cell; {len(near)} start nets have such a wire; {len(new)} new nets")
    else:
        fix_nets = source_nets | old_load_nets | tie_nets_lost
        others = changed - fix_nets
        problems += [f"{net} is new but no gate of the map drives it" for net in sorted(set(new) - new_nets)]
        problems += [f"{net} of the map is not in the DEF" for net in sorted(new_nets - set(def_routing))]
        problems += [f"{net} was routed again but is no net of the fix and has no wire on M1 to M3 within "
                     f"{margin:g} um of a used spare or a rewired cell" for net in sorted(others - near)]
        print(f"fix nets: {len(fix_nets)} of the start layout ({len(source_nets)} sources, {len(old_load_nets)} "
              f"old load nets, {len(tie_nets_lost)} tie nets that lost a pin) and {len(new_nets)} new")
        print(f"bound: {len(near - fix_nets)} other start nets have a wire on M1 to M3 within {margin:g} um of the "
              f"{len(used)} used spares or the {len(rewired)} rewired cells; "
              f"other start nets routed again: {len(others)}")
        report("disturbed", problems, f"{len(changed & fix_nets)} of the {len(fix_nets)} fix nets of the start layout "
               f"and {len(others)} other start nets routed again, each of them a fix net or within the bound; "
               f"{len(new)} new nets, all driven by gates of the map")

# Agreement of the DEF with the netlist
def_set = {(name, def_spares[name][3]) for name in def_spares} | {(name, components[name][0]) for name in unnamed}
netlist_set = set(netlist_spares.items())
problems = [f"{name} ({master}) is in the DEF only" for name, master in sorted(def_set - netlist_set)]
problems += [f"{name} ({master}) is in the netlist only" for name, master in sorted(netlist_set - def_set)]
report("agreement", problems, f"the DEF and the netlist hold the same {len(def_set)} spare and tie cells and masters")

# Instance list
if args.list_file:
    listed = [name for name in sorted(def_spares, key=order) if name not in used]
    with open(args.list_file, "w") as out:
        if gates:
            out.write(f"# Spare cells left and tie cells of the routed block ({len(used)} spares in use are not "
                      "listed), written by scripts/check_spares.py\n")
        else:
            out.write("# Spare and tie cells of the routed block, written by scripts/check_spares.py\n")
        out.write("# instance\tisland\ttype\tmaster\tx_um\ty_um\torientation\n")
        for name in listed:
            island, kind, index, master, location = def_spares[name]
            x, y, orientation = location if location else ("", "", "")
            x, y = (f"{x:.3f}", f"{y:.3f}") if location else ("", "")
            out.write(f"{name}\t{island}\t{kind}\t{master}\t{x}\t{y}\t{orientation}\n")
    print(f"list: {len(listed)} cells written to {args.list_file}")

if failures:
    print("CHECK SPARES FAIL")
    sys.exit(1)
print("CHECK SPARES PASS")
