"""Routed DEF reader and tables shared by the cause measurements."""

import collections
import csv
import json
import re

UNIT_PATTERN = re.compile(r"^(u_[a-z_]+?(?:_[0-9]+)?)\.")


class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Net:
    __slots__ = ("name", "pins", "use", "length", "layers", "vias")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.length = 0.0
        self.layers = collections.Counter()
        self.vias = 0


class Layout:
    """Components, ports, regions and routed nets of one DEF, in microns."""

    def __init__(self, path):
        self.components = {}
        self.ports = {}
        self.regions = {}
        self.nets = {}
        self.die = None
        self.units = 1000.0
        self._read(path)
        if not self.components or not self.nets:
            raise ValueError(f"{path}: no components or no nets")

    def _read(self, path):
        section = None
        net = None
        port = None
        layer = None
        last = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.units = float(words[3])
                    elif head == "DIEAREA":
                        values = [float(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
                        self.die = tuple(values[:4])
                    elif head in ("COMPONENTS", "PINS", "NETS", "REGIONS"):
                        section = head
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    self._component(words)
                elif section == "REGIONS" and head == "-":
                    values = [float(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
                    self.regions.setdefault(words[1], []).append(tuple(values[:4]))
                elif section == "PINS":
                    if head == "-":
                        port = words[1]
                        self.ports[port] = None
                    elif "PLACED" in words or "FIXED" in words:
                        at = words.index("(")
                        self.ports[port] = (float(words[at + 1]) / self.units, float(words[at + 2]) / self.units)
                elif section == "NETS":
                    if head == "-":
                        net = Net(words[1].replace("\\", ""))
                        self.nets[net.name] = net
                        rest = words[2:]
                    else:
                        rest = words
                    net, layer, last = self._net_words(net, rest, layer, last)

    def _component(self, words):
        if words[0] != "-":
            return
        if "PLACED" in words:
            at = words.index("PLACED")
        elif "FIXED" in words:
            at = words.index("FIXED")
        else:
            return
        name = words[1].replace("\\", "")
        x = float(words[at + 2]) / self.units
        y = float(words[at + 3]) / self.units
        self.components[name] = Component(name, words[2], x, y, words[at + 5])

    def _net_words(self, net, words, layer, last):
        k = 0
        while k < len(words):
            word = words[k]
            if word == "(" and layer is None and k + 3 < len(words) and words[k + 3] == ")":
                # Pin of the net: ( instance pin ) or ( PIN port )
                net.pins.append((words[k + 1].replace("\\", ""), words[k + 2]))
                k += 4
                continue
            if word == "+" and k + 1 < len(words):
                keyword = words[k + 1]
                if keyword == "USE":
                    net.use = words[k + 2]
                    k += 3
                    continue
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    layer = words[k + 2]
                    last = None
                    k += 3
                    continue
                k += 2
                continue
            if word == "NEW":
                layer = words[k + 1]
                last = None
                k += 2
                continue
            if word == "(" and layer is not None:
                end = words.index(")", k)
                point = words[k + 1:end]
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last is not None:
                    step = (abs(x - last[0]) + abs(y - last[1])) / self.units
                    net.length += step
                    net.layers[layer] += step
                last = (x, y)
                k = end + 1
                continue
            if word == "RECT":
                k = words.index(")", k) + 1
                continue
            if word == ";":
                layer = None
                last = None
                k += 1
                continue
            if layer is not None and re.match(r"^(VIA|via)", word):
                net.vias += 1
            k += 1
        return net, layer, last

    def pin_location(self, pin):
        instance, name = pin
        if instance == "PIN":
            return self.ports.get(name)
        component = self.components.get(instance)
        if component is None:
            return None
        return (component.x, component.y)

    def hpwl(self, net):
        points = [self.pin_location(pin) for pin in net.pins]
        points = [point for point in points if point is not None]
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)


def read_outputs(lef_paths):
    """Output pins of every master in the LEFs: master -> set of pin names."""
    outputs = {}
    for path in lef_paths:
        master = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    if not outputs:
        raise ValueError("no MACRO in the LEFs " + " ".join(lef_paths))
    return outputs


class Connections:
    """Drivers and loads of the DEF's nets, from the LEFs' pin directions."""

    def __init__(self, layout, outputs):
        self.layout = layout
        self.driven = collections.defaultdict(list)
        self.loads = {}
        self.driver = {}
        self.inputs = collections.defaultdict(list)
        for net in layout.nets.values():
            if net.use in ("POWER", "GROUND"):
                continue
            sinks = []
            for instance, pin in net.pins:
                if instance == "PIN":
                    if pin in ("clk", "rst_n", "scan_en") or pin.startswith(("raw_", "prior_", "scan_in")):
                        self.driver[net.name] = ("PIN", pin)
                    else:
                        sinks.append(("PIN", pin))
                    continue
                component = layout.components.get(instance)
                if component is None:
                    raise ValueError(f"net {net.name} names {instance}, which is not placed")
                if component.master not in outputs:
                    raise ValueError(f"no LEF for {component.master}")
                if pin in outputs[component.master]:
                    self.driver[net.name] = (instance, pin)
                    self.driven[instance].append(net.name)
                else:
                    sinks.append((instance, pin))
                    self.inputs[instance].append(net.name)
            self.loads[net.name] = sinks

    def fanout(self, instance):
        for net in self.driven.get(instance, []):
            yield from self.loads[net]

    def fanin(self, instance):
        for net in self.inputs.get(instance, []):
            if net in self.driver:
                yield self.driver[net]

    def unit(self, instance, depth=60):
        """Unit of an instance: its own, else that of the nearest named loads, else of the nearest named drivers."""
        own = unit_of(instance)
        if own:
            return own
        for step in (self.fanout, self.fanin):
            frontier = [instance]
            seen = {instance}
            for _ in range(depth):
                found = collections.Counter()
                following = []
                for name in frontier:
                    for other, pin in step(name):
                        if other == "PIN":
                            found["ports"] += 1
                            continue
                        if other in seen:
                            continue
                        seen.add(other)
                        named = unit_of(other)
                        if named:
                            found[named] += 1
                        else:
                            following.append(other)
                if found:
                    return found.most_common(1)[0][0]
                if not following:
                    break
                frontier = following
        return "unconnected"


def unit_of(name):
    """Unit of an instance by its path: the first level of hierarchy, or 'top' for a named top-level register."""
    match = UNIT_PATTERN.match(name)
    if match:
        return match.group(1)
    if "$_" in name:
        return "top"
    return None


# Cell kinds by the names that synthesis, the flow's scripts and repair give them
KIND_RULES = [
    ("physical", re.compile(r"^(TAP|FILLER|PHY_|DECAP)")),
    ("spare", re.compile(r"^spare_")),
    ("sram clock chain", re.compile(r"^sram_clock_")),
    ("sram clock gate", re.compile(r"\.u_sram_gate\.")),
    ("leaf delay buffer", re.compile(r"^leaf_delay_")),
    ("clock tree buffer", re.compile(r"^clkbuf_|^clkload|^clkinv")),
    ("hold buffer", re.compile(r"^hold\d")),
    ("setup rebuffer", re.compile(r"^rebuffer\d")),
    ("load split", re.compile(r"^split\d")),
    ("gate clone", re.compile(r"^clone\d|_clone\d")),
    ("rebuilt logic", re.compile(r"^remap\d")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d")),
    ("port buffer", re.compile(r"^(input|output)\d")),
    ("flow's own", re.compile(r"^(rst_n_buffer|scan_out_driver_)")),
    ("ECO logic", re.compile(r"^eco\d_")),
]


def kind_of(name, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if master.startswith("fakeram"):
        return "SRAM"
    for kind, pattern in KIND_RULES:
        if pattern.search(name):
            return kind
    return None


def read_instances(path):
    """Instance table written by instances.tcl: name -> (master, x, y)."""
    table = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            table[row["instance"].replace("\\", "")] = (row["master"], float(row["x_um"]), float(row["y_um"]))
    if not table:
        raise ValueError(f"{path}: no instances")
    return table


def read_figures(path, names):
    """The named figures of a sign-off report."""
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in names if name not in figures]
    if missing:
        raise ValueError(f"{path}: no figure {', '.join(missing)}")
    return {name: figures[name] for name in names}


def write_table(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")


def format_table(header, rows):
    """Plain text table with columns padded to their widest entry."""
    text = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in text) for k in range(len(header))]
    lines = []
    for n, row in enumerate(text):
        cells = [row[0].ljust(widths[0])] + [row[k].rjust(widths[k]) for k in range(1, len(row))]
        lines.append("  ".join(cells).rstrip())
        if n == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)
